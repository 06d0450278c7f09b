# Clock tree, after the tree builder (POST_CTS_TCL)
# As in the partition, timing is repaired here once the SDC has been read
# against the built tree, with the partitions' clock latency from their
# views.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(LIB_DIR)/cts_leaves.tcl

# Timing against the built tree
set ::clock_tree_built 1
source $::env(CHIP_SDC)
estimate_parasitics -placement
foreach clock {clk_core clk_d2 clk_d4 rclk} {
  puts [format "%s mean latency %.3f ns" $clock [mean_latency $clock]]
}

source $::env(LIB_DIR)/scan_free.tcl
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
