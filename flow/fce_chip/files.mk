# fce_chip sources; fce_chan enters as a hardened block
CHIP_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)) \
           $(PROJECT_DIR)/rtl/fce_chip.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/pool*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/spill*.sv)) \
           $(PROJECT_DIR)/rtl/metal_rev.sv \
           $(PROJECT_DIR)/rtl/ring_head.sv \
           $(PROJECT_DIR)/rtl/rst_gen.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/clk_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/pad_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/sram_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/sync_*.sv))
CHIP_SDC       = $(FLOW_DIR)/fce_chip/func.sdc
CHIP_SHIFT_SDC = $(FLOW_DIR)/fce_chip/shift.sdc
