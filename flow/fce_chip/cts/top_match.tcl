# The top's trees
# Reads the balanced tree's arrivals at the placement estimate. Adds delay
# cells at the top branches' buffers (clk_core_top, clk_d2_top, clk_d4_top,
# rclk_top) and on the ring mux's branch to the partitions' rclk pins.
#
# Each top branch is matched at its buffer: the mean latency of its
# registers is counted once, and the buffer's input arrival plus that
# offset stands for it while delay cells are tried, since a full count for
# every trial took minutes. clk_d4 is matched to the top's clk_core
# registers: an early one is delayed at its own branch, and a late one
# delays the top's clk_core branch, which no longer carries the dividers or
# the partitions. clk_d2 is matched to the registers it exchanges data
# with (below). rclk's top tree is matched to the top's clk_core tree as
# shift sees them, where the ring mux passes clk_core.
set ::top_offset [dict create]
foreach port [dict keys $top_branches] {
  if { [catch { top_latency $port } latency] } {
    puts "$port: ${port}_top drives no register of the top's own."
    continue
  }
  dict set ::top_offset $port [expr { $latency - [arrival ${port}_top/A] }]
  puts [format "%s: the top's registers at %.3f ns, %.3f ns after %s_top/A." $port \
    [expr { [arrival ${port}_top/A] + [dict get $::top_offset $port] }] [dict get $::top_offset $port] $port]
}
proc top_arrival { port } {
  return [expr { [arrival ${port}_top/A] + [dict get $::top_offset $port] }]
}
proc divided_gap { port } {
  return [expr { [top_arrival clk_core] - [top_arrival $port] }]
}

# clk_d2's partners
# The spill unit's clk_d2 registers exchange data with clk_core registers
# of the spill unit and with the reset generator's spill_clear_q, most of
# them on the gated tree. Matched to the mean of all the top's clk_core
# registers (run chip-h1, flat timing, func slow) the clk_d2 tree arrived
# 0.42 to 0.53 ns before them once routed (crossing 0.530 ns against the
# specification's 0.5), and in shift, where the tree carries clk_core, its
# first sink u_rstgen.u_d2_reset.stage1 stood 0.828 ns before the top's
# last. clk_d2 is therefore matched to those pairs (partner_pairs in
# common.tcl): the gap is the middle of clk_core's arrival minus clk_d2's
# over them, so that the worst pair in either direction is as small as the
# tree allows. At the placement estimate the two matchings nearly agree,
# since the estimate reads the gated tree's long wires short; the repair
# after routing matches the pairs again on the extracted parasitics
# (route_post.tcl).
proc partner_late {} {
  return [expr { -[partner_gap] }]
}
proc divided_late {} {
  set late -1e9
  if { [dict exists $::top_offset clk_d4] } {
    set late [expr { [top_arrival clk_d4] - [top_arrival clk_core] }]
  }
  return $late
}
set ::d2_pairs {}
if { [dict exists $::top_offset clk_d2] } {
  set ::d2_pairs [partner_pairs]
  if { [llength $::d2_pairs] == 0 } {
    utl::error FLW 754 "No timed register pair joins clk_d2 and the top's clk_core registers."
  }
  lassign [partner_spread] low high
  puts [format "clk_d2: %d register pairs with clk_core, clk_core's arrival minus clk_d2's %.3f to %.3f ns." \
    [llength $::d2_pairs] $low $high]
}
# In shift terms, as for the partitions' rclk pins (gap_rclk)
proc rclk_top_gap {} {
  return [expr { [top_arrival clk_core] - ([top_arrival rclk] - [arrival u_clkgen.u_ring_mux.u_cell/X]
                                           + [arrival u_clkgen.u_ring_mux.u_cell/A1]
                                           + [arrival u_clkgen.u_core_mux.u_cell/X]
                                           - [arrival u_clkgen.u_core_mux.u_cell/A0]) }]
}
if { [dict exists $::top_offset clk_core] } {
  set location [um_location {*}[[$block findInst clk_core_top] getLocation]]
  if { [divided_late] > 0.02 } {
    delay_branch clk_core_top [list -load_pins clk_core_top/A] divided_late $location
  }
  if { [llength $::d2_pairs] && [partner_late] > 0.02 } {
    delay_branch clk_core_top_d2 [list -load_pins clk_core_top/A] partner_late $location
  }
  if { [dict exists $::top_offset clk_d4] && [divided_gap clk_d4] > 0.02 } {
    set location [um_location {*}[[$block findInst clk_d4_top] getLocation]]
    delay_branch clk_d4_top [list -load_pins clk_d4_top/A] [list divided_gap clk_d4] $location
  }
  if { [llength $::d2_pairs] && [partner_gap] > 0.02 } {
    set location [um_location {*}[[$block findInst clk_d2_top] getLocation]]
    delay_branch clk_d2_top [list -load_pins clk_d2_top/A] partner_gap $location
  }
  if { [llength $::d2_pairs] } {
    lassign [partner_spread] low high
    puts [format "clk_d2: clk_core's arrival minus clk_d2's at its partners %.3f to %.3f ns after matching." \
      $low $high]
  }
  if { [dict exists $::top_offset rclk] && [rclk_top_gap] > 0.02 } {
    set location [um_location {*}[[$block findInst rclk_top] getLocation]]
    delay_branch rclk_top [list -load_pins rclk_top/A] rclk_top_gap $location
  }
  foreach port [dict keys $::top_offset] {
    puts [format "%s: the top's registers at %.3f ns by the offset." $port [top_arrival $port]]
  }
} else {
  puts "No clk_core_top branch: the top's trees are not matched apart from the partitions."
}
# The partitions' rclk pins are matched from the ring mux's other loads.
set ring_net [[[$block findInst u_clkgen.u_ring_mux.u_cell] findITerm X] getNet]
set partition_rclk {}
foreach iterm [$ring_net getITerms] {
  if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "rclk_top" &&
       ![string match rclk_top_delay* [[$iterm getInst] getName]] } {
    lappend partition_rclk [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if { [llength $partition_rclk] == 0 } {
  utl::error FLW 745 "No load of the ring mux leads to the partitions' rclk pins."
}
puts "rclk to the partitions: $partition_rclk"
delay_branch rclk_branch [list -load_pins $partition_rclk] gap_rclk [um_location {*}$generator]
puts [format "Top's registers by full count: clk_core %.3f ns, clk_d2 %.3f ns, rclk %.3f ns." \
  [top_latency clk_core] [top_latency clk_d2] [top_latency rclk]]

