# After global placement (POST_GLOBAL_PLACE_TCL)
source $::env(LIB_DIR)/scan_stitch.tcl
source $::env(LIB_DIR)/ties.tcl
