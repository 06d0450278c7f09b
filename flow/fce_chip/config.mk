export DESIGN_NAME     = fce_chip
export DESIGN_NICKNAME = fce_chip

include $(FLOW_DIR)/common.mk
include $(FLOW_DIR)/fce_chip/files.mk

# fce_chan views and GDS come from CHAN_VIEWS and CHAN_GDS, written by the
# partition's run
IO_DIR = $(KIT_DIR)/sg13g2_io
export EXTRA_SLOW_LIBS = $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CHAN_VIEWS)/fce_chan_slow.lib
export EXTRA_FAST_LIBS = $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(CHAN_VIEWS)/fce_chan_fast.lib
export EXTRA_TYP_LIBS  = $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

export VERILOG_FILES   = $(CHIP_RTL)
export SDC_FILE        = $(CHIP_SDC)
export FLOW_SDC        = $(CHIP_SDC)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(CHAN_VIEWS)/fce_chan.lef
export ADDITIONAL_LIBS = $(SRAM_SLOW) $(CHAN_VIEWS)/fce_chan_slow.lib
export ADDITIONAL_GDS  = $(SRAM_GDS) $(CHAN_GDS)

# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_CLOCK_PERIOD_IN_PS  = 7140
export SYNTH_CANONICALIZE_TCL  = $(LIB_DIR)/keep_pads.tcl

# floorplan
# The pad ring takes 350 um on each side of the core.
export DIE_AREA            = 0 0 2856 3446
export CORE_AREA           = 350 350 2506 3096
export FOOTPRINT_TCL       = $(FLOW_DIR)/fce_chip/pads.tcl
export SRAM_HALO           = 20
export BLOCK_HALO          = 5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fce_chip/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/fce_chip/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/fce_chip/pdn_release.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1
export DONT_BUFFER_PORTS   = 1

# placement
# Timing-driven global placement stopped with RSZ-2008 (wire step options
# empty) while rebuffering a long net from the pads. The top places without
# it, and repair after placement sizes and buffers as usual.
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fce_chip/global_place_post.tcl
export SCAN_PORTS        = scan_in[4] scan_out[4] scan_in[5] scan_out[5]
export SCAN_LAST         = rclk*

# spare cells, about 2% of the synthesized cells
export SPARE_PREFIX = top_spare
export SPARE_CLOCK  = clk_core_tree
export SPARE_CELLS  = 180
