# RTL SOURCES
cls_top_sources = rtl/common/cls_pkg.sv \
                  rtl/common/cls_clock_gate.sv \
                  rtl/top/cls_top_pkg.sv \
                  $(addprefix rtl/top/,$(filter-out cls_top_pkg.sv,$(sort $(notdir $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)))))

# Sources of the partitions' port lists, which the top reads as stubs
cls_top_partition_sources = $(sort $(cls_walker_sources) $(cls_bank_sources)) \
                            $(addprefix rtl/models/,$(sort $(notdir $(wildcard $(PROJECT_DIR)/rtl/models/*.sv))))
