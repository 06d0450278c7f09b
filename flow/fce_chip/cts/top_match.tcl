# The top's trees
# Each top branch is matched at its buffer: the mean latency of its
# registers is counted once, and the buffer's input arrival plus that
# offset stands for it while delay cells are tried, since a full count for
# every trial took minutes. clk_d2 and clk_d4 are matched to the top's
# clk_core registers: an early one is delayed at its own branch, and a late
# one delays the top's clk_core branch, which no longer carries the
# dividers or the partitions. rclk's top tree is matched to the top's
# clk_core tree as shift sees them, where the ring mux passes clk_core.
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
proc divided_late {} {
  set late -1e9
  foreach port {clk_d2 clk_d4} {
    if { [dict exists $::top_offset $port] } {
      set late [expr { max($late, [top_arrival $port] - [top_arrival clk_core]) }]
    }
  }
  return $late
}
proc divided_gap { port } {
  return [expr { [top_arrival clk_core] - [top_arrival $port] }]
}
# In shift terms, as for the partitions' rclk pins (gap_rclk)
proc rclk_top_gap {} {
  return [expr { [top_arrival clk_core] - ([top_arrival rclk] - [arrival u_clkgen.u_ring_mux.u_cell/X]
                                           + [arrival u_clkgen.u_ring_mux.u_cell/A1]
                                           + [arrival u_clkgen.u_core_mux.u_cell/X]
                                           - [arrival u_clkgen.u_core_mux.u_cell/A0]) }]
}
if { [dict exists $::top_offset clk_core] } {
  if { [divided_late] > 0.02 } {
    set location [um_location {*}[[$block findInst clk_core_top] getLocation]]
    delay_branch clk_core_top [list -load_pins clk_core_top/A] divided_late $location
  }
  foreach port {clk_d2 clk_d4} {
    if { [dict exists $::top_offset $port] && [divided_gap $port] > 0.02 } {
      set location [um_location {*}[[$block findInst ${port}_top] getLocation]]
      delay_branch ${port}_top [list -load_pins ${port}_top/A] [list divided_gap $port] $location
    }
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

