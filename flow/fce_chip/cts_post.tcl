# Clock tree, after the tree builder (POST_CTS_TCL)
# As in the partition, timing is repaired here once the SDC has been read
# against the built tree, with the partitions' clock latency from their
# views.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A kept cell on a clock net of more than eight loads would have its input
# moved onto a twin driver by cts_leaves.tcl, which dont_touch forbids: the
# generator's delay cell shares clk_core_in with the generator's registers.
# Such cells are held back from the list and kept again afterwards.
set held {}
set kept {}
foreach name $::kept_clock_cells {
  set inst [$block findInst $name]
  set crowded 0
  if { $inst ne "NULL" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
           [llength [[$iterm getNet] getITerms]] > 9 } {
        set crowded 1
      }
    }
  }
  if { $crowded } {
    lappend held $name
    $inst setDoNotTouch 0
  } else {
    lappend kept $name
  }
}
set ::kept_clock_cells $kept
source $::env(LIB_DIR)/cts_leaves.tcl
foreach name $held {
  [$block findInst $name] setDoNotTouch 1
  puts "Kept $name again after the split of its input net."
}
set ::kept_clock_cells [concat $kept $held]

# Timing against the built tree
set ::clock_tree_built 1
source $::env(CHIP_SDC)
estimate_parasitics -placement
foreach clock {clk_core clk_d2 clk_d4 rclk} {
  puts [format "%s mean latency %.3f ns" $clock [mean_latency $clock]]
}

# Clock pins far from their leaf
# cts_leaves.tcl weighs 1 ps per um of added wire, which hung the spill
# FIFO's B_CLK on a leaf 892 um away (run chip-f1, hold -0.645 ns on B_REN
# in the flow). An SRAM clock pin or a lockup latch's GATE_N more than
# 150 um from its leaf's driver moves to the nearest leaf of a tree of the
# same clock with room (at most seven loads, the kit's fanout limit of 8
# with the pin), whose driver's arrival lies within 0.15 ns of the old
# one's.
set units [$block getDbUnitsPerMicron]
proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc driver_arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc driver_distance { iterm } {
  lassign [pin_centre $iterm] pin_x pin_y
  lassign [[[net_driver [$iterm getNet]] getInst] getLocation] x y
  return [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
# A removed load can leave buffers that drive nothing: they go, back to
# the first net that still has a load.
proc drop_idle_buffers { net } {
  set block [ord::get_db_block]
  while { [llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal] } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [$driver isDoNotTouch] || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    puts "Removed [$driver getName], left without a load."
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if { $input eq "NULL" } {
      return
    }
    set net $input
  }
}
# The pin moves to the nearest net whose name matches pattern, with room,
# and, where arrival is not empty, whose driver's arrival lies within
# 0.15 ns of it; label names the pin in the log.
proc move_to_leaf { iterm pattern arrival label } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set old [$iterm getNet]
  set distance [driver_distance $iterm]
  lassign [pin_centre $iterm] pin_x pin_y
  set best ""
  foreach net [$block getNets] {
    if { ![string match $pattern [$net getName]] || $net eq $old } {
      continue
    }
    set leaf_driver [net_driver $net]
    if { $leaf_driver eq "" || [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [[$leaf_driver getInst] getLocation] x y
    set leaf_distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($units) }]
    if { $arrival ne "" && abs([driver_arrival $leaf_driver] - $arrival) > 0.15 } {
      continue
    }
    if { $best eq "" || $leaf_distance < $best_distance } {
      set best $net
      set best_distance $leaf_distance
    }
  }
  if { $best eq "" || $best_distance >= $distance } {
    puts [format "%s stays on %s, %.0f um away: no closer leaf." $label [$old getName] $distance]
    return
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "Moved %s from %s, %.0f um away, to %s, %.0f um away." \
    $label [$old getName] $distance [$best getName] $best_distance]
  drop_idle_buffers $old
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name clock_name kind
  if { $kind eq "outputs" } {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if { [driver_distance $iterm] <= 150 } {
    continue
  }
  # Leaves of the same tree end in the same name after the level prefix
  regsub {^clknet_[0-9_]+_+(leaf_)?} [[$iterm getNet] getName] {} tree
  move_to_leaf $iterm "clknet_*$tree" [driver_arrival [net_driver [$iterm getNet]]] $inst_name/$pin_name
}
estimate_parasitics -placement

# Clock repair buffers far from their registers
# The tree builder's own net repair buffers a long leaf next to its driver
# and leaves the wire behind it: in run chip-f9, wire4713 stood beside
# its tree buffer at (1440, 2085) um and clocked u_pool/rsp_valid[3], which
# placement had pulled 650 um south towards u_chan3's pin, over one wire of
# 156 fF; sign-off read 157 ps of clock slew at that pin (typical) against
# 150. Such a buffer whose loads are all register clock pins moves to
# their centre, so the long wire lies ahead of it, where no register sees
# its slew.
foreach inst [$block getInsts] {
  if { ![regexp {^wire[0-9]+$} [lindex [split [$inst getName] /] end]]
       || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if { [llength $pin] != 1 || ![get_property $pin is_register_clock] } {
      set sinks -1
      break
    }
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if { $sinks <= 0 } {
    continue
  }
  set x [expr { $sum_x / $sinks }]
  set y [expr { $sum_y / $sinks }]
  lassign [$inst getLocation] old_x old_y
  set distance [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($units) }]
  if { $distance <= 150 } {
    continue
  }
  $inst setLocation $x $y
  puts [format "Moved clock repair buffer %s %.0f um to its %d registers." [$inst getName] $distance $sinks]
}
estimate_parasitics -placement

# Lockup latches
# The tree builder hung scan_lockup_1's GATE_N on a clk_d4 leaf beside the
# partitions, 1,000 um from the latch in the north strip; repair then
# buffered the wire, and its slew read 202 ps at the typical corner against
# 150 (run chip-f2). In runs chip-f4 and chip-f5 the latch sat behind
# placement's repair buffer (wire4712) on clk_core_in, the trunk's end that
# the generator's registers share, since its chain comes from them; there
# the tree builder does not see it. A latch on a leaf moves as an SRAM
# pin does. A latch on clk_core_in, through any such buffers, moves to the
# nearest leaf of the top's clk_core register tree, whose latency the
# generator's registers are matched to below, so that it opens half a
# cycle after the generator register that it holds.
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_dll*" [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm GATE_N]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [net_driver [$iterm getNet]] eq "" } {
    continue
  }
  set net [$iterm getNet]
  set label [$inst getName]/GATE_N
  if { [regexp {(clk_[a-z0-9]+)_tree} [$net getName] -> clock_name] } {
    if { [driver_distance $iterm] > 150 } {
      move_to_leaf $iterm "clknet_*${clock_name}_tree*" [driver_arrival [net_driver $net]] $label
    }
    continue
  }
  set source $net
  for { set depth 0 } { $depth < 4 && [$source getName] ne "clk_core_in" } { incr depth } {
    set driver [[net_driver $source] getInst]
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if { [$source getName] ne "clk_core_in" } {
    utl::error FLW 742 "$label is on [$net getName], neither a tree's leaf nor behind clk_core_in."
  }
  move_to_leaf $iterm "clknet_*clk_core_tree_regs" "" $label
}
estimate_parasitics -placement

# Branches of the generator's clocks
# The generator's muxes leave within 0.2 ns of each other, but the trees
# behind them differ: at the partitions' pins the tree builder made
# clk_d4 0.35 to 0.68 ns shorter than clk_core and rclk 1.0 ns shorter,
# and clk_d2, which clocks the top alone, arrived 1.8 ns before the top's
# clk_core registers (run chip-f1). Each partition matches clk_d4 and rclk
# to clk_core inside, so the top matches them at the pins. Delay cells go
# in one at a time: each candidate is tried, and the best stays, until none
# narrows the gap by 20 ps more.
# rclk is matched by its tree alone, from the ring mux to the pins, since
# in shift its mux passes clk_core as the clk_core mux does; in func rclk
# is asynchronous and only its own tree's balance counts.
proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set ::partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fce_chan" } {
    lappend ::partitions [$inst getName]
  }
}
proc top_latency { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [string match "u_clkgen*" $cell] || [string match "u_chan*" $cell] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $sum / $count }]
}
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

# Delay cells into a clock: where is -net NET for a tree's root or
# -load_pins PIN for one pin, gap a command that gives how far the branch
# runs ahead, location the cells' place in um, candidates the cells tried.
proc insert_at { where cell name net_name location } {
  lassign $where kind object
  if { $kind eq "-load_pins" } {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $object] -location $location \
      -buffer_name $name -net_name $net_name
  } else {
    # Ahead of every load: the generator's muxes are kept, and no cell can
    # go in right after them (RSZ-3003).
    set loads [get_pins -of_objects [get_nets $object] -filter "direction == input"]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name $net_name
    # A delay cell at a tree's root drives only a buf_16 beside it. Alone it
    # drove rclk's 261 fF root wire with 1.64 ns of slew and 1.36 ns of
    # delay, which put the top's rclk registers 1.4 ns behind clk_core's in
    # shift (hold -0.582 ns at u_ring_head.u_ack_sync.stage1, run chip-f2).
    if { [string match "sg13g2_dlygate*" $cell] } {
      # The new net by its loads, since insert_buffer may rename it
      set delayed [get_name [get_nets -of_objects [lindex $loads 0]]]
      insert_buffer -buffer_cell sg13g2_buf_16 -net $delayed -location $location \
        -buffer_name drive_$name -net_name drive_$net_name
    }
  }
}
# A trial cell out again: its loads go back onto its input's net. (Not
# remove_buffers, which strips every buffer when a name does not match.)
proc drop_cell { name } {
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $cell } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
proc delay_branch { tag where gap location
                    { candidates {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} } } {
  set now [{*}$gap]
  set start $now
  set count 0
  while { 1 } {
    set best ""
    foreach cell $candidates {
      insert_at $where $cell ${tag}_trial ${tag}_trial_net $location
      estimate_parasitics -placement
      set trial [{*}$gap]
      set cells [get_full_name [get_cells -quiet ${tag}_trial*]]
      if { [llength $cells] != 1 } {
        utl::error FLW 738 "Trial delay cell for $tag not found: $cells."
      }
      drop_cell [lindex $cells 0]
      foreach drive [get_cells -quiet drive_${tag}_trial*] {
        drop_cell [get_full_name $drive]
      }
      estimate_parasitics -placement
      if { $best eq "" || abs($trial) < abs($best_gap) } {
        set best $cell
        set best_gap $trial
      }
    }
    if { abs($best_gap) > abs($now) - 0.02 } {
      break
    }
    insert_at $where $best ${tag}_delay_$count ${tag}_delay_net_$count $location
    estimate_parasitics -placement
    set now [{*}$gap]
    incr count
  }
  puts [format "%s: %d delay cells, %.3f ns ahead, was %.3f ns." $tag $count $now $start]
}
proc um_location { x y } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $x / double($units) }] [expr { $y / double($units) }]]
}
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
estimate_parasitics -placement
foreach pin {u_clkgen.u_core_mux.u_cell/X u_clkgen.u_d2_mux.u_cell/X u_clkgen.u_d4_mux.u_cell/X
             u_clkgen.u_ring_mux.u_cell/X} {
  puts [format "%s arrival %.3f ns" $pin [arrival $pin]]
}

set generator [[$block findInst u_clkgen.u_ring_mux.u_cell] getLocation]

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
proc clock_buffer { name master input loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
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
# Balance below the top's clk_core branch
# Behind clk_core_top and its repeaters the tree builder makes two trees for
# the top's clk_core: one for plain registers (*_tree_regs) and one for the
# SRAMs and the clock gates, whose registers sit a gate and two or three
# buffers deeper. In run chip-g3 (flat timing, slow) the register tree's
# leaves arrived at 4.0 to 4.24 ns, the gated leaves at 4.5 to 4.88 ns and
# u_bank1's SRAM leaf at 4.06 ns: 0.877 ns of skew against 0.8. The
# reference is the 90th percentile of the sinks' arrivals, since the
# placement estimate here puts a few long leaves far later than extraction
# does (run chip-g4's first try: latest 5.33 ns, the gated bulk 4.75 to
# 4.94 ns). Every subtree whose latest sink lies more than 0.35 ns before
# the reference takes a delay branch at its buffer's input, centred 0.175
# ns before the reference: from the branch down, a subtree early as a
# whole takes one branch, and a deeper one only where its parent is not
# early as a whole. Only buffers take one, not the clock gates. A
# subtree's sinks are counted once and its input's arrival plus their
# offset stands for them while delay cells are tried, as for the top's
# branches below.
set ::balance_window 0.35
proc clock_input { inst } {
  foreach name {A CLK A0} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}
proc balance_top_tree { port } {
  set block [ord::get_db_block]
  set root [$block findInst ${port}_top]
  if { $root eq "NULL" } {
    puts "$port: no ${port}_top branch, its tree is not balanced."
    return
  }
  # Each sink's chain of clock cells up to the branch buffer
  set nodes [dict create]
  set parents [dict create]
  set all_arrivals {}
  set sinks 0
  set late -1e9
  foreach pin [all_registers -clock_pins -edge_triggered -clock $port] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    set chain {}
    set net [$iterm getNet]
    set found 0
    for { set depth 0 } { $depth < 24 && $net ne "NULL" } { incr depth } {
      set driver [net_driver $net]
      if { $driver eq "" } {
        break
      }
      set inst [$driver getInst]
      if { $inst eq $root } {
        set found 1
        break
      }
      set chain [linsert $chain 0 [$inst getName]]
      set input [clock_input $inst]
      if { $input eq "" } {
        break
      }
      set net [$input getNet]
    }
    if { !$found || [llength $chain] == 0 } {
      continue
    }
    incr sinks
    lappend all_arrivals $arrival
    set late [expr { max($late, $arrival) }]
    set parent ""
    foreach name $chain {
      dict lappend nodes $name $arrival
      dict set parents $name $parent
      set parent $name
    }
  }
  if { $sinks == 0 } {
    puts "$port: no register below ${port}_top."
    return
  }
  set sorted [lsort -real $all_arrivals]
  set reference [lindex $sorted [expr { int(0.9 * ([llength $sorted] - 1)) }]]
  puts [format "%s: sinks below %s_top at %.3f (first), %.3f (10%%), %.3f (50%%), %.3f (90%%), %.3f ns (last)." \
    $port $port [lindex $sorted 0] [lindex $sorted [expr { int(0.1 * ([llength $sorted] - 1)) }]] \
    [lindex $sorted [expr { int(0.5 * ([llength $sorted] - 1)) }]] $reference [lindex $sorted end]]
  set threshold [expr { $reference - $::balance_window }]
  set ::balance_target [expr { $reference - $::balance_window / 2 }]
  # Early subtrees whose parent is not early as a whole
  set early {}
  dict for { name arrivals } $nodes {
    set latest [tcl::mathfunc::max {*}$arrivals]
    if { $latest >= $threshold } {
      continue
    }
    set parent [dict get $parents $name]
    if { $parent ne "" && [tcl::mathfunc::max {*}[dict get $nodes $parent]] < $threshold
         && [string match sg13g2_buf_* [[[$block findInst $parent] getMaster] getName]] } {
      continue
    }
    if { ![string match sg13g2_buf_* [[[$block findInst $name] getMaster] getName]] } {
      puts [format "%s: %s is early (%.3f ns) but no buffer, left." $port $name $latest]
      continue
    }
    lappend early [list $name [tcl::mathfunc::min {*}$arrivals] $latest [llength $arrivals]]
  }
  puts [format "%s: %d sinks below %s_top, %d subtrees end before %.3f ns." \
    $port $sinks $port [llength $early] $threshold]
  set index 0
  foreach entry $early {
    lassign $entry name first last count
    set inst [$block findInst $name]
    set input [clock_input $inst]
    set pin $name/[[$input getMTerm] getName]
    set ::balance_pin $pin
    set ::balance_offset [expr { ($first + $last) / 2 - [arrival $pin] }]
    puts [format "%s: %s, %d sinks at %.3f to %.3f ns." $port $name $count $first $last]
    delay_branch ${port}_balance_$index [list -load_pins $pin] balance_gap \
      [um_location {*}[$inst getLocation]]
    incr index
  }
}
proc balance_gap {} {
  return [expr { $::balance_target - ([arrival $::balance_pin] + $::balance_offset) }]
}
proc top_spread { port } {
  set first 1e9
  set last -1e9
  foreach pin [all_registers -clock_pins -edge_triggered -clock $port] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [string match "u_clkgen*" $cell] || [string match "u_chan*" $cell] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set first [expr { min($first, $arrival) }]
    set last [expr { max($last, $arrival) }]
  }
  return [format "%.3f to %.3f ns, %.3f ns of skew" $first $last [expr { $last - $first }]]
}
# The balance is off unless TOP_CLOCK_BALANCE is 1. On run chip-g3's
# placement (run chip-x2) it delayed the register tree by one cell (0.338
# ns ahead of its target, then 0.032 ns), and global route's repair then
# left setup at -0.115 ns at u_chan3/rsp_data[21] (run chip-g3: +0.029 ns):
# the pool registers on that tree that launch the responses into the
# partitions (second_bank, +0.179 ns in run chip-g3's flat timing) lost the
# early clock that their paths had used.
puts "clk_core: the top's registers at [top_spread clk_core] before the balance."
if { [info exists ::env(TOP_CLOCK_BALANCE)] && $::env(TOP_CLOCK_BALANCE) == 1 } {
  balance_top_tree clk_core
  global_connect
  estimate_parasitics -placement
  puts "clk_core: the top's registers at [top_spread clk_core] after the balance."
} else {
  puts "clk_core: the top's trees are not balanced (TOP_CLOCK_BALANCE is not 1)."
}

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

# Generator's registers
# The generator's own clk_core registers hang on the trunk's end, 2.97 ns
# ahead of the top's registers, and the path from spill_clear_q into the
# spill's clk_d2 registers showed 3.46 ns of skew (run chip-f2). They move
# onto two buffers behind a delay branch of their own, matched to the top's
# mean clk_core latency. The dividers stay on the trunk, since a delay
# there would move clk_d2 and clk_d4 as well.
# The generator's skew, dividers against the rest, is then about 3.1 ns
# (slow). Runs chip-x2 and chip-g4 kept every generator register on the
# dividers' leaf instead: the generator's skew fell to 0.125 ns, but
# spill_clear_q, which clears the spill unit's clk_d2 registers, then
# formed a clk_core to clk_d2 crossing pair with 2.846 ns of skew against
# 0.5 (flat timing of run chip-x2). A register that clears clk_d2 registers
# beside the dividers cannot meet both figures: the crossing is the
# specification's, and the generator's registers stay matched to the top.
# A divider is a register whose output reaches a kept clock cell, through
# repeaters if the placer put any in.
proc feeds_clock_cell { net depth } {
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { [$load isOutputSignal] } {
      continue
    }
    if { [lsearch -exact $::kept_clock_cells [$inst getName]] >= 0 } {
      return 1
    }
    if { $depth < 4 && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
         [[$inst findITerm X] getNet] ne "NULL" &&
         [feeds_clock_cell [[$inst findITerm X] getNet] [expr { $depth + 1 }]] } {
      return 1
    }
  }
  return 0
}
set generator_pins {}
set ::generator_clock_pins {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  set cell [get_cells -of_objects $pin]
  if { ![string match "u_clkgen*" [get_full_name $cell]] } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set divider 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [feeds_clock_cell [$iterm getNet] 0] } {
      set divider 1
    }
  }
  if { $divider } {
    puts "[get_full_name $cell] drives a clock and stays on the trunk."
    continue
  }
  lappend generator_pins [list [lindex [$inst getLocation] 0] [$inst findITerm [get_name $pin]]]
  lappend ::generator_clock_pins $pin
}
proc generator_latency {} {
  set sum 0.0
  foreach pin $::generator_clock_pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $::generator_clock_pins] }]
}
# The top's latency is taken once, since the branch hardly loads the
# trunk, and a full count for every trial cell took minutes.
proc gap_generator {} {
  return [expr { $::top_core_latency - [generator_latency] }]
}
if { [llength $generator_pins] > 0 } {
  set ::top_core_latency [top_latency clk_core]
  puts [format "Generator registers: %d at %.3f ns, the top's clk_core registers at %.3f ns." \
    [llength $generator_pins] [generator_latency] $::top_core_latency]
  # Two halves by x, within the kit's fanout limit of 8
  set sorted [lsort -integer -index 0 $generator_pins]
  set half [expr { ([llength $sorted] + 1) / 2 }]
  set inputs {}
  set sum_x 0
  set sum_y 0
  foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] name {west east} {
    if { [llength $group] == 0 } {
      continue
    }
    set loads {}
    set group_x 0
    set group_y 0
    foreach entry $group {
      set iterm [lindex $entry 1]
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr group_x $x
      incr group_y $y
    }
    set input [[lindex $loads 0] getNet]
    set x [expr { $group_x / [llength $loads] }]
    set y [expr { $group_y / [llength $loads] }]
    set buffer [clock_buffer clk_generator_$name sg13g2_buf_4 $input $loads $x $y]
    lappend inputs [$buffer getName]/A
    incr sum_x $x
    incr sum_y $y
  }
  # Both buffers onto one net, so the delay cells go ahead of the pair
  set shared [[[$block findInst [lindex [split [lindex $inputs 0] /] 0]] findITerm A] getNet]
  foreach pin [lrange $inputs 1 end] {
    set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm A]
    $iterm disconnect
    $iterm connect $shared
  }
  global_connect
  estimate_parasitics -placement
  delay_branch clk_generator [list -load_pins $inputs] gap_generator \
    [um_location [expr { $sum_x / [llength $inputs] }] [expr { $sum_y / [llength $inputs] }]]
  puts [format "Generator registers at %.3f ns, the top's clk_core registers at %.3f ns." \
    [generator_latency] [top_latency clk_core]]
}
set clear_inst ""
foreach inst [$block getInsts] {
  # The register, not the tie cell that holds its reset pin
  if { [string match {u_clkgen.spill_clear_q*} [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
    set clear_inst $inst
  }
}
if { $clear_inst eq "" } {
  utl::error FLW 748 "No register u_clkgen.spill_clear_q in the database."
}
set ::spill_clear_clk [get_pins [$clear_inst getName]/CLK]

# Spill clear delay
# Timed here at the slow corner alone, where the divided clocks' latency is
# that corner's own (at the fast corner this session gives clk_d2 the slow
# latency up to its divider). Should removal from spill_clear_q into the
# spill unit keep less than 1.2 ns at the slow corner, delay cells go
# between spill_clear_q and its loads outside the generator: a
# dlygate4sd3_1 adds about 0.57 ns slow and 0.22 ns fast. A cell goes in
# only while recovery keeps 2 ns. On the dividers' leaf (run chip-x2)
# removal read -0.449 ns and three cells brought it to +1.229 ns; matched
# to the top (run chip-g3) it reads about 2.1 ns and none goes in. The
# repair after routing times both modes at each corner with sign-off's
# constraints, and delays any pin left under its margin.
proc spill_clear_slack { delay } {
  set paths [find_timing_paths -from $::spill_clear_clk -to [get_clocks clk_d2] -path_delay $delay \
    -corner slow -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 749 "No $delay path from spill_clear_q into clk_d2 at the slow corner."
  }
  return [get_property [lindex $paths 0] slack]
}
set clear_loads {}
foreach iterm [[[$clear_inst findITerm Q] getNet] getITerms] {
  if { ![$iterm isOutputSignal] && ![string match u_clkgen.* [[$iterm getInst] getName]] } {
    lappend clear_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if { [llength $clear_loads] == 0 } {
  utl::error FLW 750 "spill_clear_q drives nothing outside the generator."
}
set clear_location [um_location {*}[$clear_inst getLocation]]
set removal [spill_clear_slack min]
set recovery [spill_clear_slack max]
puts [format "Spill clear: removal %.3f ns, recovery %.3f ns (slow), loads %s." $removal $recovery $clear_loads]
set count 0
while { $removal < 1.2 && $count < 10 } {
  if { $recovery < 2.0 } {
    puts [format "Spill clear: stopped at %d cells, recovery %.3f ns." $count $recovery]
    break
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $clear_loads] \
    -location $clear_location -buffer_name spill_clear_delay_$count -net_name spill_clear_delay_net_$count
  estimate_parasitics -placement
  set removal [spill_clear_slack min]
  set recovery [spill_clear_slack max]
  incr count
}
puts [format "Spill clear: %d delay cells, removal %.3f ns, recovery %.3f ns (slow)." $count $removal $recovery]
foreach clock {clk_core clk_d2 clk_d4 rclk} {
  puts [format "%s mean latency %.3f ns" $clock [mean_latency $clock]]
}
puts [format "Top's registers: clk_core %.3f ns, clk_d2 %.3f ns." [top_latency clk_core] [top_latency clk_d2]]

source $::env(LIB_DIR)/scan_free.tcl

# Scan inputs
# scan_in may change at the tester's clock edge (0 ns minimum), while the
# first flop of each chain sees that edge after the whole insertion delay,
# more than 5 ns inside a partition. The flow's hold repair stopped with
# 2.5 ns left on these lines (run chip-f1), so each gets a chain of delay
# cells here until its worst hold slack clears the margin.
source $::env(LIB_DIR)/scan_ports.tcl
# The flow's session holds both corners, and at the fast one a divided
# clock keeps the slow latency up to its divider, so hold at a clk_d4 chain
# head reads too short here (closing notes of the sign-off's help). Run
# chip-x1 strung 16 cells and broke func setup at the partitions' scan_in
# by 1.4 ns; a cell now goes in only while setup keeps 1 ns.
proc input_slack { net property } {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc input_hold_slack { net } {
  return [input_slack $net slack_min]
}
foreach port [get_ports scan_in*] {
  set net [scan_core_net [get_name $port] input]
  set slack [input_hold_slack $net]
  set cells 0
  while { $slack < $::env(HOLD_SLACK_MARGIN) && $cells < 16 && [input_slack $net slack_max] > 1.0 } {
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
# Hold into the divided clocks
# For the same reason, at the fast corner clk_d2 and clk_d4 arrive here
# with the slow corner's latency up to their dividers, 1.5 ns late: on run
# chip-f5's tree, hold from clk_core into clk_d2 read -1.499 ns at
# u_spill.read_ptr[0] with both corners loaded and +0.26 ns or more with the
# fast corner alone, and clk_core into clk_d4 -0.354 ns against none under
# 0.15 ns. Hold repair here and at global route chased these for the whole
# step (1,600 rounds at the tree, over 50 minutes at global route in run
# chip-f5). Hold on these paths is left to sign-off and the flat timing,
# which load one corner at a time; this SDC line stays in the flow's
# sessions (4_cts.sdc onward) and is not in func.sdc.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_d2 clk_d4}]
# Reset fanout trees
# Design repair at placement spreads each synchronized reset over a chain
# of its weakest buffers: in run chip-f9 the clk_core reset passed eight
# buf_1 and buf_2 levels on its way to the spill unit (5.7 ns of the 6.4
# ns from the synchronizer), and sign-off read recovery at -0.281 ns there.
# Every buffer between a synchronizer and the reset pins it feeds takes at
# least the drive of a buf_4, so that each level is a short stage, as in
# a clock tree.
set reset_buffers [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
    continue
  }
  set net [$reset getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set buffer [$driver getInst]
    if { ![regexp {^sg13g2_buf_[0-9]+$} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch] } {
      break
    }
    dict set reset_buffers [$buffer getName] $buffer
    set net [[$buffer findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
}
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
dict for { name buffer } $reset_buffers {
  if { [lsearch {sg13g2_buf_1 sg13g2_buf_2} [[$buffer getMaster] getName]] >= 0 } {
    $buffer swapMaster $strong
    incr resized
  }
}
puts "Reset trees: [dict size $reset_buffers] buffers, $resized raised to buf_4."
estimate_parasitics -placement

# The worst setup paths ahead of repair, for the run's record
report_checks -path_delay max -format end -group_path_count 8
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
