# fce_chan sources
CHAN_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)) \
           $(PROJECT_DIR)/rtl/fce_chan.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/chan_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/clk_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/sram_*.sv)) \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/sync_*.sv))
CHAN_SDC = $(FLOW_DIR)/fce_chan/fce_chan.sdc
