# Direct branches to the partitions' clk_core and clk_d4 pins
# Each partition was signed off with its clock pins at one latency, and its
# paths between clk_d4 and clk_core registers are not in its timing view,
# so the top must bring the two to its pins together at every corner. In
# run chip-f6 clk_core reached the pins through six levels of the tree
# builder's buf_16, the last of them one leaf driving all four pins over
# 1,100 um of Metal2 (5.08 ns slow once extracted, which with the
# partition's own 1.47 ns breaks the 6.0 ns insertion limit), and clk_d4
# through one buf_16 a side and delay cells matched at the placement
# estimate. Extracted, clk_d4 arrived 0.897 ns (slow) and 0.844 ns (fast)
# ahead: the two branches were built of different parts, whose delays grow
# differently from the fast to the slow corner (one dlygate4sd3_1 at a pin
# added 0.778 ns slow and 0.299 ns fast, the wire hardly any). Both clocks
# now take the same branch: from each mux, one buf_16 a side beside the
# mux drives the two partitions' pins of that side. The clk_d4 mux leaves
# after the clk_core mux, by the divider's clock-to-output (0.67 ns slow
# and 0.22 ns fast on run chip-f6's tree), and delay cells, which grow
# across the corners about as a register does, close that gap ahead of
# the clk_core buffers. Buffers that the move leaves without a load go.
set partition_branches {}
foreach { port mux } {clk_core u_clkgen.u_core_mux.u_cell clk_d4 u_clkgen.u_d4_mux.u_cell} {
  set mux_inst [$block findInst $mux]
  set mux_net [[$mux_inst findITerm X] getNet]
  lassign [$mux_inst getLocation] mux_x mux_y
  foreach side {north south} {
    set loads {}
    set old_nets {}
    set sum_x 0
    foreach chan $::partitions {
      set iterm [[$block findInst $chan] findITerm $port]
      lassign [pin_centre $iterm] x y
      if { ($y > $mux_y) == ($side eq "north") } {
        lappend loads $iterm
        lappend old_nets [$iterm getNet]
        incr sum_x $x
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set step [expr { $side eq "north" ? 15 * $units : -15 * $units }]
    set side_buffer [clock_buffer ${port}_partitions_$side sg13g2_buf_16 $mux_net $loads \
      [expr { $sum_x / [llength $loads] }] [expr { $mux_y + $step }]]
    foreach net [lsort -unique $old_nets] {
      drop_idle_buffers $net
    }
    # A second buf_16 at the pins
    # The side's buffer beside the mux drove the pins over 500 um of the
    # vertical channel (0.35 pF), and the slow edge at the pin moved the
    # partition's two clk_core roots apart: in run chip-g3's flat timing
    # the path from u_lookup's write data register (macro tree) into
    # u_bank0's A_DIN (register tree) saw 0.301 ns of clock skew inside
    # u_chan0 and 0.270 ns inside u_chan1, whose pins lie near the
    # generator, and fast hold read -0.021 ns against +0.011 ns. Each side
    # now ends in a buf_16 between its two pins, the same for clk_core and
    # clk_d4, so that the matching below still sees equal branches.
    set pin_y 0
    foreach iterm $loads {
      incr pin_y [lindex [pin_centre $iterm] 1]
    }
    clock_buffer ${port}_pins_$side sg13g2_buf_16 [[$side_buffer findITerm X] getNet] $loads \
      [expr { $sum_x / [llength $loads] }] [expr { $pin_y / [llength $loads] }]
    dict lappend partition_branches $side $port
  }
}
global_connect
estimate_parasitics -placement
# Branches to the top's own trees
# Each mux drove the roots of the top's trees in the north strip itself:
# on run chip-f7's tree the clk_d2 mux (mux2_2) drove 327 fF over 750 um
# with 1.04 ns of slew and the clk_core mux 220 fF, and rclk's top tree
# hung behind the delay cells that match the partitions' rclk pins (shift
# hold -0.416 ns at u_ring_head.u_ack_sync.stage1, fast). The mux's loads
# that lead to no partition and are no pad now hang on one buf_16 beside
# the mux, ${port}_top, which the matching below delays apart from the
# partitions' branches.
proc reaches_partition { iterm depth } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "fce_chan" } {
    return 1
  }
  if { $depth >= 10 || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if { ![$load isOutputSignal] && [reaches_partition $load [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}
# Repeaters on the long branches
# A top branch's far loads, the roots that the tree builder put beside the
# registers, lie up to 1,500 um from the mux. In the first try of run
# chip-f8 clk_d2_top drove them alone over 1,500 um: the placement estimate
# had the top's clk_d2 registers 0.48 ns ahead of clk_core's before its
# delay cells, and once routed and extracted its wire carried 596 fF and
# 0.81 ns at the fast corner (clk_core_top, 800 um: 198 fF, 0.17 ns), which
# put clk_d2 0.55 ns behind and func hold at -0.200 ns. Loads more than
# 300 um from the mux now hang on a chain of buf_16 repeaters 300 um
# apart, up the channel and then across to their centre, as the trunk
# does, so that no clock wire is long enough for the estimate to stray.
proc top_repeaters { port mux_x mux_y } {
  # The resizer's parasitics must see the branch buffer first (EST-0104).
  global_connect
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set top [$block findInst ${port}_top]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$top findITerm X] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [pin_centre $iterm] x y
    if { abs($x - $mux_x) + abs($y - $mux_y) > 300 * $units } {
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $far] == 0 } {
    return
  }
  set end_x [expr { $sum_x / [llength $far] }]
  set end_y [expr { $sum_y / [llength $far] }]
  # Places every 300 um from the mux, up or down the channel and then
  # across, none within 150 um of the loads' centre
  set step [expr { 300 * $units }]
  set places {}
  set length [expr { abs($end_y - $mux_y) + abs($end_x - $mux_x) }]
  for { set done $step } { $done <= $length - 150 * $units } { incr done $step } {
    set vertical [expr { abs($end_y - $mux_y) }]
    if { $done <= $vertical } {
      set y [expr { $mux_y + ($end_y > $mux_y ? $done : -$done) }]
      lappend places [list $mux_x $y]
    } else {
      set across [expr { $done - $vertical }]
      lappend places [list [expr { $mux_x + ($end_x > $mux_x ? $across : -$across) }] $end_y]
    }
  }
  set index 0
  foreach place $places {
    lassign $place x y
    set location [list [expr { double($x) / $units }] [expr { double($y) / $units }]]
    if { $index == 0 } {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $far] -location $location \
        -buffer_name ${port}_repeater_$index -net_name ${port}_far_net
    } else {
      # The loads' net by its loads, since insert_buffer may rename it
      set far_net [get_name [get_nets -of_objects [lindex [get_pins $far] 0]]]
      insert_buffer -buffer_cell sg13g2_buf_16 -net $far_net -location $location \
        -buffer_name ${port}_repeater_$index -net_name ${port}_repeater_net_$index
    }
    incr index
  }
  puts [format "%s: %d repeaters to %d loads %.0f um away." $port $index [llength $far] \
    [expr { double($length) / $units }]]
}
set top_branches {}
foreach { port mux } {clk_core u_clkgen.u_core_mux.u_cell clk_d2 u_clkgen.u_d2_mux.u_cell
                      clk_d4 u_clkgen.u_d4_mux.u_cell rclk u_clkgen.u_ring_mux.u_cell} {
  set mux_inst [$block findInst $mux]
  set mux_net [[$mux_inst findITerm X] getNet]
  lassign [$mux_inst getLocation] mux_x mux_y
  set far {}
  set sum_y 0
  foreach iterm [$mux_net getITerms] {
    if { [$iterm isOutputSignal] || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [reaches_partition $iterm 0] } {
      continue
    }
    lassign [pin_centre $iterm] x y
    lappend far $iterm
    incr sum_y $y
  }
  if { [llength $far] == 0 } {
    puts "$port: no load of the top's own on $mux apart from the partitions'."
    continue
  }
  set step [expr { $sum_y / [llength $far] > $mux_y ? 15 * $units : -15 * $units }]
  clock_buffer ${port}_top sg13g2_buf_16 $mux_net $far [expr { $mux_x + 10 * $units }] [expr { $mux_y + $step }]
  dict set top_branches $port ${port}_top
  set names {}
  foreach iterm $far {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  puts "$port: ${port}_top beside $mux drives $names."
  top_repeaters $port $mux_x $mux_y
}
global_connect

# In shift the ring mux passes clk_core from its A1 input, so a partition's
# rclk pin arrives at the A1 input's arrival, plus the mux, plus the branch
# from the mux. Up to run chip-g3 each branch was counted from its own
# mux's output, which left out that the generator's clk_core tree reaches
# the two muxes at different times: extracted, the ring mux's A1 input 0.13
# ns (fast) before the clk_core mux's inputs in run chip-g3, where flat
# timing read rclk about 0.2 ns ahead of clk_core at u_chan0's pins and
# shift hold from the partition's rclk registers into its clk_core
# registers at -0.053 ns. The mux's A1 delay is taken as the clk_core
# mux's own, since here its A0 input carries rclk from its pad, at
# another slew.
proc shift_rclk_arrival { chan } {
  return [expr { [arrival $chan/rclk] - [arrival u_clkgen.u_ring_mux.u_cell/X]
                 + [arrival u_clkgen.u_ring_mux.u_cell/A1]
                 + [arrival u_clkgen.u_core_mux.u_cell/X] - [arrival u_clkgen.u_core_mux.u_cell/A0] }]
}
proc gap_rclk {} {
  set sum 0.0
  foreach chan $::partitions {
    set sum [expr { $sum + [arrival $chan/clk_core] - [shift_rclk_arrival $chan] }]
  }
  return [expr { $sum / [llength $::partitions] }]
}
proc pin_gap { chan } {
  return [expr { [arrival $chan/clk_core] - [arrival $chan/clk_d4] }]
}

estimate_parasitics -placement
# How far a side's clk_core runs ahead of its clk_d4, mean of its pins
proc side_gap { side } {
  set block [ord::get_db_block]
  set mux_y [lindex [[$block findInst u_clkgen.u_core_mux.u_cell] getLocation] 1]
  set sum 0.0
  set count 0
  foreach chan $::partitions {
    set y [lindex [pin_centre [[$block findInst $chan] findITerm clk_core]] 1]
    if { ($y > $mux_y) == ($side eq "north") } {
      set sum [expr { $sum - [pin_gap $chan] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}
proc side_gap_d4 { side } {
  return [expr { -[side_gap $side] }]
}
foreach side [dict keys $partition_branches] {
  puts [format "%s partitions: clk_core %.3f ns ahead of clk_d4 on the direct branches." $side [side_gap $side]]
  set location [um_location {*}[[$block findInst clk_core_partitions_$side] getLocation]]
  delay_branch clk_core_partitions_$side [list -load_pins clk_core_partitions_$side/A] [list side_gap $side] $location
  if { [side_gap $side] < -0.02 } {
    set location [um_location {*}[[$block findInst clk_d4_partitions_$side] getLocation]]
    delay_branch clk_d4_partitions_$side [list -load_pins clk_d4_partitions_$side/A] [list side_gap_d4 $side] $location
  }
}
foreach chan $::partitions {
  puts [format "%s: clk_d4 %.3f ns ahead of clk_core at the pin, clk_core at %.3f ns." $chan [pin_gap $chan] \
    [arrival $chan/clk_core]]
}
