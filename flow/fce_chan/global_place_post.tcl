# After global placement (POST_GLOBAL_PLACE_TCL)
source $::env(LIB_DIR)/global_place_post.tcl
source $::env(LIB_DIR)/spares.tcl
