# RTL SOURCES
cls_bank_sources = rtl/common/cls_pkg.sv \
                   rtl/common/cls_clock_gate.sv \
                   rtl/common/cls_sram_256x128.sv \
                   rtl/common/cls_sram_256x64.sv \
                   $(addprefix rtl/bank/,$(sort $(notdir $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv))))
