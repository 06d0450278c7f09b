# Clock tree, after the tree builder (POST_CTS_TCL)
# The flow runs with SKIP_CTS_REPAIR_TIMING = 1, so timing is repaired here,
# once the port budgets follow the built tree.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(LIB_DIR)/cts_leaves.tcl

# clk_d4 and rclk at clk_core's latency
# Their trees are far smaller than clk_core's. Crossings from clk_d4 allow
# 0.5 ns of skew, and in shift all three ports carry one clock, so paths
# between the rclk and clk_core trees must hold as well. Delay cells go on
# each port net one at a time: each candidate is tried, and the one that
# leaves the smallest gap stays, until none narrows it by 20 ps more.
proc remove_delay { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set delayed [$iterm getNet]
    } elseif { [$iterm isInputSignal] } {
      set source [$iterm getNet]
    }
  }
  # Undone by hand: remove_buffers strips every buffer when a name does not
  # match.
  odb::dbInst_destroy $inst
  foreach iterm [$delayed getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbNet_destroy $delayed
  estimate_parasitics -placement
}

proc match_latency { clock } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  set gap [expr { [mean_latency clk_core] - [mean_latency $clock] }]
  puts [format "%s starts %.3f ns ahead of clk_core." $clock $gap]
  set root [lindex [[$port getNet] getITerms] 0]
  lassign [[$root getInst] getLocation] root_x root_y
  set location [list [expr { $root_x / double($units) }] [expr { $root_y / double($units) }]]
  set index 0
  while { 1 } {
    set best ""
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      insert_buffer -buffer_cell $cell -net [[$port getNet] getName] -location $location \
        -buffer_name ${clock}_trial -net_name ${clock}_trial_net
      set inst [[lindex [[$port getNet] getITerms] 0] getInst]
      estimate_parasitics -placement
      set trial [expr { [mean_latency clk_core] - [mean_latency $clock] }]
      remove_delay $inst
      if { $best eq "" || abs($trial) < abs($best_gap) } {
        set best $cell
        set best_gap $trial
      }
    }
    if { abs($best_gap) > abs($gap) - 0.02 } {
      break
    }
    insert_buffer -buffer_cell $best -net [[$port getNet] getName] -location $location \
      -buffer_name ${clock}_delay_$index -net_name ${clock}_delay_net_$index
    estimate_parasitics -placement
    set gap [expr { [mean_latency clk_core] - [mean_latency $clock] }]
    puts [format "Inserted %s: %s %.3f ns ahead." $best $clock $gap]
    incr index
  }
}
match_latency clk_d4
match_latency rclk

# Timing against the built tree
set ::clock_tree_built 1
source $::env(CHAN_SDC)
estimate_parasitics -placement
foreach clock {clk_core clk_d4 rclk} {
  puts [format "%s mean latency %.3f ns" $clock [mean_latency $clock]]
}

source $::env(LIB_DIR)/scan_free.tcl
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
