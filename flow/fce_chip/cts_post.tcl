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

# Scan inputs
# scan_in may change at the tester's clock edge (0 ns minimum), while the
# first flop of each chain sees that edge after the whole insertion delay,
# more than 5 ns inside a partition. The flow's hold repair stopped with
# 2.5 ns left on these lines (run chip-f1), so each gets a chain of delay
# cells here until its worst hold slack clears the margin.
source $::env(LIB_DIR)/scan_ports.tcl
proc input_hold_slack { net } {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
foreach port [get_ports scan_in*] {
  set net [scan_core_net [get_name $port] input]
  set slack [input_hold_slack $net]
  set cells 0
  while { $slack < $::env(HOLD_SLACK_MARGIN) && $cells < 16 } {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] \
      -buffer_name scan_in_delay -net_name scan_in_delay_net
    estimate_parasitics -placement
    set slack [input_hold_slack $net]
    incr cells
  }
  puts [format "%s: %d delay cells, hold slack %.3f ns" [get_name $port] $cells $slack]
}

# Forwarded clocks
# With both corners in one session a forwarded clock's latency mixes them,
# and the spill outputs read 4 ns short against a fast-corner strobe. The
# fail and spill pins are judged one corner at a time by sign-off and by
# the flat timing, and left out of the flow's repairs.
set_false_path -to [get_ports {spill_data* spill_valid}]
set_false_path -from [get_ports {fail*}]
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
