# fce_chan sources
# Only the modules that the partition instantiates, so that a change to a
# top unit (the clock generator, the spill unit) leaves the partition's
# stages up to date.
CHAN_RTL = $(PROJECT_DIR)/rtl/fce_chan.sv \
           $(sort $(wildcard $(PROJECT_DIR)/rtl/chan_*.sv)) \
           $(PROJECT_DIR)/rtl/clk_gate.sv \
           $(PROJECT_DIR)/rtl/sram_1p_256x64.sv \
           $(PROJECT_DIR)/rtl/sync_bit.sv
CHAN_SDC = $(FLOW_DIR)/fce_chan/fce_chan.sdc
