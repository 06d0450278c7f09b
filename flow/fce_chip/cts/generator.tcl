# Generator's clock paths
# Placement's repair buffers the generator's clock nets as it does long
# data wires. On run chip-f7's tree the divider's output crossed 440 um
# north through two such buffers (101 fF on the divider's output), the
# kept clk_d2 buffer's output came back to the clk_d2 mux through a
# buf_16 840 um from it, and a third buffer 200 um from the generator
# stood between the clk_core tree and the ring and clk_d2 muxes; the clk_d2
# branch reached the mux 1.6 ns after the clk_core branch and the top's
# clk_d2 registers 0.84 ns after its clk_core registers. Each clock input
# of a kept generator cell goes back onto the net ahead of such buffers,
# the kept clk_d2 and clk_d4 buffers go beside their muxes, and a repair
# buffer left on a divider's output more than 100 um from it goes beside
# the divider, so that the output drives local wire only.
proc repair_buffer { inst } {
  set name [$inst getName]
  return [expr { ![$inst isDoNotTouch] && [lsearch -exact $::kept_clock_cells $name] < 0 &&
                 [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                 ([string match wire* $name] || [string match load_slew* $name] ||
                  [string match max_cap* $name] || [string match split* $name]) }]
}
proc straighten_input { iterm } {
  set old [$iterm getNet]
  set net $old
  set skipped {}
  while { $net ne "NULL" && [net_driver $net] ne "" && [repair_buffer [[net_driver $net] getInst]] } {
    set buffer [[net_driver $net] getInst]
    lappend skipped [$buffer getName]
    set net [[$buffer findITerm A] getNet]
  }
  if { $net eq $old || $net eq "NULL" } {
    return ""
  }
  # A kept cell refuses a new connection until its mark is off.
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  puts "[$inst getName]/[[$iterm getMTerm] getName] back on [$net getName], past $skipped."
  drop_idle_buffers $old
  return $net
}
set generator_cells {}
foreach name $::kept_clock_cells {
  if { [string match u_clkgen.* $name] && [$block findInst $name] ne "NULL" } {
    lappend generator_cells $name
  }
}
foreach name $generator_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "S" } {
      straighten_input $iterm
    }
  }
}
foreach { buffer_name mux_name } {u_clkgen.u_d2_buf.u_cell u_clkgen.u_d2_mux.u_cell
                                  u_clkgen.u_d4_buf.u_cell u_clkgen.u_d4_mux.u_cell} {
  set buffer [$block findInst $buffer_name]
  set mux [$block findInst $mux_name]
  if { $buffer eq "NULL" || $mux eq "NULL" } {
    utl::error FLW 743 "Generator cell $buffer_name or $mux_name not found."
  }
  lassign [$buffer getLocation] old_x old_y
  lassign [$mux getLocation] mux_x mux_y
  $buffer setDoNotTouch 0
  $buffer setLocation [expr { $mux_x - 10 * $units }] $mux_y
  $buffer setDoNotTouch 1
  puts [format "%s moved %.0f um, beside %s." $buffer_name \
    [expr { (abs($old_x - $mux_x) + abs($old_y - $mux_y)) / double($units) }] $mux_name]
  set source [[$buffer findITerm A] getNet]
  set driver [net_driver $source]
  if { $driver eq "" } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![repair_buffer $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($units) }]
    if { $distance > 100 } {
      $inst setLocation [expr { $driver_x + 10 * $units }] $driver_y
      puts [format "%s moved from %.0f um to beside %s." [$inst getName] $distance [[$driver getInst] getName]]
    }
  }
}
# The nets between the kept buffers and their muxes take no repair buffer
# from the later repairs.
foreach net_name {u_clkgen.d2_buffered u_clkgen.d4_buffered} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 744 "Generator net $net_name not found."
  }
  $net setDoNotTouch 1
}

# Generator's island
# The dividers, the reset age and the generator's own synchronizer of rst_n
# take clk_core at the trunk's end, where the divided clocks start, and
# share no timed path with any other tree. They hang on buf_16 leaves that
# stand beside them as twins of the trunk's last buffer, at most seven loads
# each (the kit's fanout limit of 8), with the lockup latches through which
# the scan chains enter and leave them. A buf_4 leaf behind the trunk's end
# put the dividers 0.7 ns later at the placement estimate, and the
# partitions' clk_core branches then needed as much delay to stay with
# clk_d4. Only the clk_core branch's delay cell stays on the trunk's end.
set trunk_end [[[$block findInst u_clkgen.u_core_delay.u_cell] findITerm A] getNet]
proc on_trunk { net trunk_end } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    if { $net eq $trunk_end } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc island_twins { net trunk_end } {
  set driver [net_driver $trunk_end]
  if { $driver eq "" } {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set net_driver_iterm [net_driver $net]
  return [expr { $net_driver_iterm ne "" &&
                 [[[$net_driver_iterm getInst] findITerm A] getNet] eq $input }]
}
set island {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { ![string match u_clkgen.* [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  lappend island $clock
}
foreach iterm $::island_latches {
  lappend island $iterm
}
if { [llength $island] == 0 } {
  utl::error FLW 751 "No register of the clock generator found."
}
set old_nets {}
set entries {}
foreach iterm $island {
  set net [$iterm getNet]
  if { ![on_trunk $net $trunk_end] && ![island_twins $net $trunk_end] } {
    utl::error FLW 752 "[[$iterm getInst] getName] is on [$net getName], not on the trunk's end."
  }
  lappend old_nets $net
  lassign [[$iterm getInst] getLocation] x y
  lappend entries [list $x $y $iterm]
}
set trunk_input [[[[net_driver $trunk_end] getInst] findITerm A] getNet]
set groups [expr { ([llength $entries] + 6) / 7 }]
set sorted [lsort -integer -index 0 $entries]
set size [expr { ([llength $sorted] + $groups - 1) / $groups }]
for { set index 0 } { $index < $groups } { incr index } {
  set group [lrange $sorted [expr { $index * $size }] [expr { ($index + 1) * $size - 1 }]]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    lassign $entry x y iterm
    lappend loads $iterm
    incr sum_x $x
    incr sum_y $y
  }
  clock_buffer clk_island_$index sg13g2_buf_16 $trunk_input $loads \
    [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
}
foreach net [lsort -unique $old_nets] {
  if { $net ne $trunk_end } {
    drop_idle_buffers $net
  }
}
global_connect
estimate_parasitics -placement
set island_arrivals {}
foreach iterm $island {
  lappend island_arrivals [driver_arrival [net_driver [$iterm getNet]]]
}
puts [format "Island: %d clock pins on %d leaves, leaf drivers at %.3f to %.3f ns, the trunk's end at %.3f ns." \
  [llength $island] $groups [tcl::mathfunc::min {*}$island_arrivals] [tcl::mathfunc::max {*}$island_arrivals] \
  [driver_arrival [net_driver $trunk_end]]]
set trunk_loads {}
foreach iterm [$trunk_end getITerms] {
  if { ![$iterm isOutputSignal] } {
    lappend trunk_loads [[$iterm getInst] getName]
  }
}
puts "Trunk's end [$trunk_end getName] drives $trunk_loads."

estimate_parasitics -placement
foreach pin {u_clkgen.u_core_mux.u_cell/X u_clkgen.u_d2_mux.u_cell/X u_clkgen.u_d4_mux.u_cell/X
             u_clkgen.u_ring_mux.u_cell/X} {
  puts [format "%s arrival %.3f ns" $pin [arrival $pin]]
}

set generator [[$block findInst u_clkgen.u_ring_mux.u_cell] getLocation]

