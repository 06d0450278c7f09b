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
# pin does. A latch on the trunk's end holds a bit that leaves the
# generator's island, so it joins the island's leaves (generator.tcl) and
# opens half a cycle after the island register that launches it.
set ::island_latches {}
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
  lappend ::island_latches $iterm
}
estimate_parasitics -placement
