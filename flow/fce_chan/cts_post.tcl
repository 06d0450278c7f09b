# Clock tree, after the tree builder (POST_CTS_TCL)
# The flow runs with SKIP_CTS_REPAIR_TIMING = 1, so timing is repaired here,
# once the port budgets follow the built tree.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(LIB_DIR)/cts_leaves.tcl

# clk_d4 at clk_core's latency
# Its tree is far smaller than clk_core's, and crossings between the two
# allow 0.5 ns of skew. Delay cells go on its port net, the longest first;
# a cell that would overshoot comes out again and the next smaller is tried.
set d4_port [$block findBTerm [get_full_name [get_property [get_clocks clk_d4] sources]]]
set gap [expr { [mean_latency clk_core] - [mean_latency clk_d4] }]
puts [format "clk_d4 starts %.3f ns ahead of clk_core." $gap]
set root [lindex [[$d4_port getNet] getITerms] 0]
lassign [[$root getInst] getLocation] root_x root_y
set location [list [expr { $root_x / double([$block getDbUnitsPerMicron]) }] \
  [expr { $root_y / double([$block getDbUnitsPerMicron]) }]]
set index 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  while { $gap > 0 } {
    insert_buffer -buffer_cell $cell -net [[$d4_port getNet] getName] -location $location \
      -buffer_name clk_d4_delay_$index -net_name clk_d4_delay_net_$index
    set inst [[lindex [[$d4_port getNet] getITerms] 0] getInst]
    estimate_parasitics -placement
    set new_gap [expr { [mean_latency clk_core] - [mean_latency clk_d4] }]
    if { abs($new_gap) >= abs($gap) } {
      # Undone by hand: remove_buffers strips every buffer when a name
      # does not match.
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set delayed [$iterm getNet]
        } elseif { [$iterm isInputSignal] } {
          set source [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach iterm [$delayed getITerms] {
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    puts [format "Inserted %s (%s): clk_d4 %.3f ns ahead." [$inst getName] $cell $new_gap]
    set gap $new_gap
    incr index
  }
}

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
