# Settings shared by fce_chan and fce_chip. FLOW_DIR and PROJECT_DIR are
# passed by the project Makefile.

export PLATFORM = ihp-sg13g2
export KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export LIB_DIR  = $(FLOW_DIR)/lib

# SRAM views
SRAM_DIR     = $(KIT_DIR)/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS    = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_SLOW    = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST    = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP     = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
SRAM_GDS     = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# corners
STD_LIB_DIR = $(KIT_DIR)/sg13g2_stdcell/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW) $(EXTRA_SLOW_LIBS)
export FAST_LIB_FILES = $(STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST) $(EXTRA_FAST_LIBS)
export TYP_LIB_FILES  = $(STD_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP) $(EXTRA_TYP_LIBS)

# Synthesis and its reports read the slow corner, so ABC maps for the
# corner that sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
export MAKE_TRACKS    = $(LIB_DIR)/tracks.tcl
export FASTROUTE_TCL  = $(LIB_DIR)/fastroute.tcl
export TAPCELL_TCL    = $(LIB_DIR)/rows.tcl
export PRE_FLOORPLAN_TCL  = $(LIB_DIR)/keep.tcl
export POST_FLOORPLAN_TCL = $(LIB_DIR)/scan.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(LIB_DIR)/global_place_post.tcl
export POST_RESIZE_TCL       = $(LIB_DIR)/place_repair.tcl

# spare clusters: every register within SPARE_RADIUS um of one, anchors on
# a grid of SPARE_PITCH um
export SPARE_RADIUS = 150
export SPARE_PITCH  = 200
