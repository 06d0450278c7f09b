# Clock tree, before the tree builder (PRE_CTS_TCL)
source $::env(LIB_DIR)/cts_pre.tcl

# Clock trunk
# clk_core enters at the southwest pad, and the generator sits at the
# crossing of the channels. The trunk runs from the pad into the west
# margin, down to the south margin, east along it to the vertical channel
# and up the channel to the generator, with a strong buffer next to the pad
# and one every 250 um after it. The tree builder leaves the trunk alone and
# builds below its last buffer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad [$block findInst u_pad_clk_core.u_cell]
set trunk_net [[$pad findITerm p2c] getNet]
set pad_box [[$pad findITerm p2c] getBBox]
set start_x [expr { [$core xMin] + 5 * $units }]
set start_y [expr { ([$pad_box yMin] + [$pad_box yMax]) / 2 }]
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$trunk_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr loads
}
set end_x [expr { $sum_x / $loads }]
set end_y [expr { $sum_y / $loads }]
set margin_y [expr { [$core yMin] + 20 * $units }]
set corners [list $start_x $start_y $start_x $margin_y $end_x $margin_y $end_x $end_y]

# Buffer places along the path, from the pad
set places [list [list $start_x $start_y]]
set step [expr { 250 * $units }]
set left $step
foreach { x1 y1 x2 y2 } [list {*}[lrange $corners 0 3] {*}[lrange $corners 2 5] {*}[lrange $corners 4 7]] {
  set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  set done 0
  while { $length - $done >= $left } {
    set done [expr { $done + $left }]
    set fraction [expr { double($done) / $length }]
    lappend places [list [expr { round($x1 + ($x2 - $x1) * $fraction) }] \
                         [expr { round($y1 + ($y2 - $y1) * $fraction) }]]
    set left $step
  }
  set left [expr { $left - ($length - $done) }]
}

# insert_buffer leaves the loads on the net and puts the new buffer ahead
# of them, so the places are taken from the pad to the generator.
set index 0
foreach place $places {
  lassign $place x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$trunk_net getName] \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index
  incr index
}
foreach place $places {
  lassign $place x y
  puts [format "Trunk buffer at %.1f %.1f" [expr { double($x) / $units }] [expr { double($y) / $units }]]
}

# Clock gate clones
# A pool port buffer entry's registers follow the banks they feed and spread
# over the whole pool band, up to 2 mm apart. Behind a single gate, the tree
# builder then ran eight levels deep below it (about 3 ns). Each gate whose
# registers spread wider than 300 um is cloned, and its registers are split
# in halves across the wider side of their box until each group fits. Every
# clone sits at its group's centre and shares the gate's enable and clock.
set span [expr { 300 * $units }]

proc sink_box { sinks } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc split_sinks { sinks span } {
  lassign [sink_box $sinks] x1 y1 x2 y2
  if { [llength $sinks] < 8 || ($x2 - $x1 <= $span && $y2 - $y1 <= $span) } {
    return [list $sinks]
  }
  set axis [expr { $x2 - $x1 >= $y2 - $y1 ? 0 : 1 }]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $span] \
            [split_sinks [lrange $sorted $half end] $span]]
}

set clones 0
foreach gate [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $span]
  if { [llength $groups] == 1 } {
    continue
  }
  set index 0
  foreach group $groups {
    lassign [sink_box $group] x1 y1 x2 y2
    set x [expr { ($x1 + $x2) / 2 }]
    set y [expr { ($y1 + $y2) / 2 }]
    if { $index == 0 } {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        $sink disconnect
        $sink connect $clone_net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
  puts "Cloned [$gate getName] into [llength $groups] gates."
}
puts "Clock gate clones: $clones"
global_connect
detailed_placement
