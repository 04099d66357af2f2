# RTL SOURCES
cls_walker_sources = rtl/common/cls_pkg.sv \
                     rtl/common/cls_clock_gate.sv \
                     rtl/common/cls_sram_64x64.sv \
                     rtl/common/cls_sram_64x256.sv \
                     $(addprefix rtl/walker/,$(sort $(notdir $(wildcard $(PROJECT_DIR)/rtl/walker/*.sv))))
