# Balance of the top's clk_core tree
# Reads the placed tree's arrivals at the placement estimate. Changes where
# the gated tree joins the branch, which leaf drives a late clock gate, adds
# delay cells ahead of early subtrees of the register tree, and moves early
# SRAM clock pins to leaves of like arrival.
#
# Behind clk_core_top and its repeaters the tree builder makes two trees:
# one for plain registers (*_tree_regs) and one for the clock gates and
# some SRAMs, whose registers sit a gate and two buffers deeper. In run
# chip-g7's flat timing (func, slow) the register tree's sinks arrived 3.56
# to 3.80 ns after the pad's output, the gated registers 4.24 to 4.50 ns,
# and the SRAM pins on the gated tree's leaves at 3.91 to 3.94 ns: 0.943 ns
# of skew against the specification's 0.8. Delaying the register tree alone
# (run chip-x2) costs the pool's response registers, which launch into the
# partitions, the same time in setup, so the gated tree is first brought
# earlier and the register tree then delayed by what remains.

# Top sinks with their chain of clock cells below clk_core_top
proc top_sinks {} {
  set block [ord::get_db_block]
  set root [$block findInst clk_core_top]
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk_core] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [string match "u_clkgen*" $cell] || [string match "u_chan*" $cell] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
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
    if { !$found } {
      continue
    }
    set gated 0
    foreach name $chain {
      if { [string match sg13g2_*lgcp* [[[$block findInst $name] getMaster] getName]] } {
        set gated 1
      }
    }
    set memory [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
    lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin] $chain $gated $memory]
  }
  return $sinks
}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int($fraction * ([llength $sorted] - 1)) }]]
}

proc spread_line { sinks } {
  set all {}
  set gated {}
  set plain {}
  foreach sink $sinks {
    lassign $sink arrival - - is_gated
    lappend all $arrival
    if { $is_gated } { lappend gated $arrival } else { lappend plain $arrival }
  }
  return [format "%d sinks at %.3f to %.3f ns (98%%: %.3f), gated %.3f to %.3f, others %.3f to %.3f" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [percentile $all 0.98] \
    [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] \
    [tcl::mathfunc::min {*}$plain] [tcl::mathfunc::max {*}$plain]]
}

proc gated_mean { sinks } {
  set sum 0.0
  set count 0
  foreach sink $sinks {
    if { [lindex $sink 3] } {
      set sum [expr { $sum + [lindex $sink 0] }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

set sinks [top_sinks]
if { [llength $sinks] == 0 } {
  utl::error FLW 753 "No clk_core sink of the top below clk_core_top."
}
puts "clk_core balance: [spread_line $sinks] before."

# Gated tree's root
# The cell where the gated sinks' chains leave the register sinks' chains.
# It moves up the repeater chain one repeater at a time while its input
# stays within 450 um and the gated sinks get earlier.
set shared ""
foreach sink $sinks {
  set chain [lindex $sink 2]
  if { $shared eq "" } {
    set shared $chain
    continue
  }
  set length 0
  while { $length < [llength $shared] && $length < [llength $chain] &&
          [lindex $shared $length] eq [lindex $chain $length] } {
    incr length
  }
  set shared [lrange $shared 0 [expr { $length - 1 }]]
}
set gated_roots {}
foreach sink $sinks {
  if { [lindex $sink 3] } {
    set gated_root [lindex [lindex $sink 2] [llength $shared]]
    if { [lsearch -exact $gated_roots $gated_root] < 0 } {
      lappend gated_roots $gated_root
    }
  }
}
puts "clk_core balance: shared branch clk_core_top $shared, gated tree roots $gated_roots."
foreach name $gated_roots {
  set inst [$block findInst $name]
  for { set step 0 } { $step < 2 } { incr step } {
    set input [clock_input $inst]
    set driver [net_driver [$input getNet]]
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    set upstream_driver [net_driver $upstream]
    if { $upstream_driver eq "" } {
      break
    }
    lassign [[$upstream_driver getInst] getLocation] x y
    lassign [$inst getLocation] root_x root_y
    set distance [expr { (abs($x - $root_x) + abs($y - $root_y)) / double($units) }]
    if { $distance > 450 } {
      puts [format "clk_core balance: %s stays, %s is %.0f um away." $name [[$upstream_driver getInst] getName] $distance]
      break
    }
    set before [gated_mean $sinks]
    set old [$input getNet]
    $input disconnect
    $input connect $upstream
    estimate_parasitics -placement
    set trial [top_sinks]
    set after [gated_mean $trial]
    if { $after > $before - 0.03 } {
      $input disconnect
      $input connect $old
      estimate_parasitics -placement
      puts [format "clk_core balance: %s back on %s, gated mean %.3f ns against %.3f." $name [$old getName] $after $before]
      break
    }
    set sinks $trial
    puts [format "clk_core balance: %s moved up to %s (%.0f um), gated mean %.3f ns, was %.3f." \
      $name [$upstream getName] $distance $after $before]
  }
}

# Folds in the tree
# The tree builder's upper levels of the gated tree zigzag in the vertical
# channel: in run chip-h1's tree clkbuf_2_3_1 stood 340 um south of its
# parent and drove back north, and u_bank2's read registers arrived 0.8 ns
# after the top's first sinks at global route. A buffer whose grandparent
# lies nearer to it than its parent does takes its input from the
# grandparent, which skips one level, as long as the grandparent keeps
# room (at most seven loads). Buffers are taken from the root down, so a
# fold further down sees the new parent.
proc tree_parent { inst } {
  set input [clock_input $inst]
  if { $input eq "" || [$input getNet] eq "NULL" } {
    return ""
  }
  set driver [net_driver [$input getNet]]
  if { $driver eq "" } {
    return ""
  }
  return [$driver getInst]
}
proc tree_distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
set folds 0
set order {}
foreach sink $sinks {
  lassign $sink - - chain is_gated
  if { !$is_gated } {
    continue
  }
  set depth 0
  foreach name $chain {
    if { [lsearch -exact $shared $name] < 0 } {
      lappend order [list $depth $name]
    }
    incr depth
  }
}
set done {}
foreach entry [lsort -integer -index 0 $order] {
  set name [lindex $entry 1]
  if { [lsearch -exact $done $name] >= 0 } {
    continue
  }
  lappend done $name
  set inst [$block findInst $name]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set parent [tree_parent $inst]
  if { $parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]] } {
    continue
  }
  set grandparent [tree_parent $parent]
  if { $grandparent eq "" || ![string match sg13g2_buf_* [[$grandparent getMaster] getName]] ||
       [lsearch -exact $shared [$grandparent getName]] >= 0 && [$grandparent getName] ne [lindex $shared end] } {
    continue
  }
  set output [[$grandparent findITerm X] getNet]
  if { [llength [$output getITerms]] > 8 } {
    continue
  }
  set near [tree_distance $grandparent $inst]
  set far [tree_distance $parent $inst]
  if { $near >= $far } {
    continue
  }
  puts [format "clk_core balance: %s from %s (%.0f um) to %s (%.0f um)." $name [$parent getName] $far \
    [$grandparent getName] $near]
  set input [clock_input $inst]
  set old [$input getNet]
  $input disconnect
  $input connect $output
  drop_idle_buffers $old
  incr folds
}
global_connect
estimate_parasitics -placement
set sinks [top_sinks]
puts "clk_core balance: $folds folds taken out; [spread_line $sinks]."

# Long tree wires
# The tree builder's upper levels of the gated tree stand in the vertical
# channel, and a leaf 1,300 um from its driver took 0.6 ns of wire and made
# u_bank2's read registers the late end (run chip-x3's fifth try, global
# route). A load of a tree buffer more than 450 um away gets buf_16
# repeaters at most 450 um apart on the straight line to it.
set repeaters 0
set seen {}
foreach sink $sinks {
  foreach name [lindex $sink 2] {
    if { [lsearch -exact $seen $name] >= 0 } {
      continue
    }
    lappend seen $name
    set inst [$block findInst $name]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [pin_centre $iterm] x y
      set distance [expr { (abs($x - $driver_x) + abs($y - $driver_y)) / double($units) }]
      if { $distance > 450 } {
        lappend far [list $iterm $x $y $distance]
      }
    }
    foreach entry $far {
      lassign $entry iterm x y distance
      # Database names keep the escapes that get_pins needs
      set load $iterm
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set count [expr { int(ceil($distance / 450.0)) - 1 }]
      for { set index $count } { $index >= 1 } { incr index -1 } {
        set fraction [expr { double($index) / ($count + 1) }]
        set location [um_location [expr { $driver_x + ($x - $driver_x) * $fraction }] \
                                  [expr { $driver_y + ($y - $driver_y) * $fraction }]]
        estimate_parasitics -placement
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin] \
          -location $location -buffer_name clk_wire_${repeaters} -net_name clk_wire_net_${repeaters}
        # The next repeater drives this one, whose name insert_buffer numbers
        set load [[[net_driver [$load getNet]] getInst] findITerm A]
        set pin [[$load getInst] getName]/A
        incr repeaters
      }
      puts [format "clk_core balance: %d repeaters from %s to %s, %.0f um." $count $name \
        [[$iterm getInst] getName] $distance]
    }
  }
}
global_connect
estimate_parasitics -placement
set sinks [top_sinks]
puts "clk_core balance: $repeaters repeaters on long tree wires; [spread_line $sinks]."

# Gates' first buffers
# The tree builder puts the buffer behind a clock gate at the centre of the
# gate's registers, and the gate, the kit's weakest cell, then drives the
# wire: u_spill's write gate clone drove 330 um to it and passed 0.43 ns
# (run chip-x3's second try, global route). Such a buffer more than 40 um
# from its gate moves beside it, so that the buffer drives the wire.
set gate_moves 0
foreach sink $sinks {
  lassign $sink - - chain is_gated
  if { !$is_gated } {
    continue
  }
  foreach name $chain {
    set gate [$block findInst $name]
    if { ![string match sg13g2_*lgcp* [[$gate getMaster] getName]] } {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]] } {
      continue
    }
    set buffer [lindex $loads 0]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$buffer getLocation] x y
    set distance [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($units) }]
    if { $distance <= 40 } {
      continue
    }
    $buffer setLocation [expr { $gate_x + 5 * $units }] $gate_y
    incr gate_moves
    puts [format "clk_core balance: %s moved %.0f um, beside %s." [$buffer getName] $distance $name]
  }
}
estimate_parasitics -placement
set sinks [top_sinks]
puts "clk_core balance: $gate_moves first buffers moved beside their gates; [spread_line $sinks]."

# Late clock gates
# A gate whose clock arrives more than 0.1 ns after the gates' median moves
# to the nearest leaf of the gated tree with room whose driver is at least
# 0.1 ns earlier and within 400 um.
set gate_entries {}
set gate_names {}
foreach sink $sinks {
  lassign $sink - - chain is_gated
  if { !$is_gated } {
    continue
  }
  foreach name $chain {
    set inst [$block findInst $name]
    if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [lsearch -exact $gate_names $name] < 0 } {
      lappend gate_names $name
      set clock [$inst findITerm CLK]
      lappend gate_entries [list [driver_arrival [net_driver [$clock getNet]]] $clock]
    }
  }
}
set gate_leaves {}
foreach entry $gate_entries {
  set net [[lindex $entry 1] getNet]
  if { [lsearch -exact $gate_leaves $net] < 0 } {
    lappend gate_leaves $net
  }
}
if { [llength $gate_entries] } {
  set median [percentile [lmap entry $gate_entries { lindex $entry 0 }] 0.5]
  set moved 0
  foreach entry $gate_entries {
    lassign $entry late clock
    if { $late <= $median + 0.1 } {
      continue
    }
    lassign [pin_centre $clock] pin_x pin_y
    set best ""
    foreach net $gate_leaves {
      set driver [net_driver $net]
      if { $net eq [$clock getNet] || $driver eq "" || [llength [$net getITerms]] > 8 ||
           [driver_arrival $driver] > $late - 0.1 } {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($units) }]
      if { $distance <= 400 && ($best eq "" || $distance < $best_distance) } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      continue
    }
    set old [$clock getNet]
    puts [format "clk_core balance: %s from %s (%.3f ns) to %s (%.3f ns), %.0f um." \
      [[$clock getInst] getName] [$old getName] $late [$best getName] [driver_arrival [net_driver $best]] $best_distance]
    $clock disconnect
    $clock connect $best
    drop_idle_buffers $old
    incr moved
  }
  puts [format "clk_core balance: %d clock gates, median leaf %.3f ns, %d moved to earlier leaves." \
    [llength $gate_entries] $median $moved]
  estimate_parasitics -placement
  set sinks [top_sinks]
}
puts "clk_core balance: [spread_line $sinks] after the gated tree."

# Early subtrees
# The floor lies 0.55 ns before the 98th percentile of the top's sinks,
# since the placement estimate puts a few long leaves later than
# extraction does. The highest subtree of buffers whose sinks are all early
# and still end before the percentile when delayed takes delay cells ahead
# of its input until its first sink reaches the floor.
set late [percentile [lmap sink $sinks { lindex $sink 0 }] 0.98]
set floor [expr { $late - 0.55 }]
set nodes [dict create]
foreach sink $sinks {
  lassign $sink arrival - chain
  foreach name $chain {
    dict lappend nodes $name $arrival
  }
}
proc subtree_fits { arrivals floor late } {
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  return [expr { $first < $floor - 0.03 && $last + ($floor - $first) <= $late }]
}
set chosen {}
foreach sink $sinks {
  lassign $sink arrival - chain is_gated
  if { $is_gated || $arrival >= $floor - 0.03 } {
    continue
  }
  foreach name $chain {
    set inst [$block findInst $name]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [subtree_fits [dict get $nodes $name] $floor $late] } {
      if { [lsearch -exact $chosen $name] < 0 } {
        lappend chosen $name
      }
      break
    }
  }
}
# A chosen subtree inside another chosen one is left to its parent.
set subtrees {}
foreach name $chosen {
  set inside 0
  foreach sink $sinks {
    set chain [lindex $sink 2]
    set at [lsearch -exact $chain $name]
    if { $at > 0 } {
      foreach other $chosen {
        if { $other ne $name && [lsearch -exact [lrange $chain 0 [expr { $at - 1 }]] $other] >= 0 } {
          set inside 1
        }
      }
    }
  }
  if { !$inside } {
    lappend subtrees $name
  }
}
puts [format "clk_core balance: floor %.3f ns, 98%% %.3f ns, %d early subtrees: %s." $floor $late \
  [llength $subtrees] $subtrees]
proc floor_gap {} {
  return [expr { $::balance_floor - ([arrival $::balance_pin] + $::balance_offset) }]
}
set ::balance_floor $floor
set index 0
foreach name $subtrees {
  set inst [$block findInst $name]
  set input [clock_input $inst]
  set pin $name/[[$input getMTerm] getName]
  set arrivals [dict get $nodes $name]
  set ::balance_pin $pin
  set ::balance_offset [expr { [tcl::mathfunc::min {*}$arrivals] - [arrival $pin] }]
  puts [format "clk_core balance: %s, %d sinks at %.3f to %.3f ns." $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  delay_branch clk_core_balance_$index [list -load_pins $pin] floor_gap [um_location {*}[$inst getLocation]]
  incr index
}
global_connect
estimate_parasitics -placement
set sinks [top_sinks]

# Early SRAM clock pins
# An SRAM pin still before the floor moves to the nearest leaf of either
# tree, outside the gated subtrees, with room and a driver between 0.1 ns
# before the floor and 0.1 ns before the percentile, within 600 um.
set far_memories {}
set leaves {}
foreach sink $sinks {
  lassign $sink arrival name chain is_gated memory
  if { $is_gated || $memory } {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if { [lsearch -exact $leaves $net] < 0 } {
    lappend leaves $net
  }
}
foreach sink $sinks {
  lassign $sink arrival name chain is_gated memory
  if { !$memory || $arrival >= $floor - 0.03 } {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [pin_centre $iterm] pin_x pin_y
  set best ""
  foreach net $leaves {
    set driver [net_driver $net]
    if { $driver eq "" || [llength [$net getITerms]] > 8 } {
      continue
    }
    set driven [driver_arrival $driver]
    if { $driven < $floor - 0.1 || $driven > $late - 0.1 } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($units) }]
    if { $distance <= 600 && ($best eq "" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    puts [format "clk_core balance: %s stays at %.3f ns, no leaf of like arrival within 600 um." $name $arrival]
    continue
  }
  puts [format "clk_core balance: %s from %s (%.3f ns) to %s, %.0f um." $name [[$iterm getNet] getName] $arrival \
    [$best getName] $best_distance]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  drop_idle_buffers $old
  if { $best_distance > 250 } {
    lappend far_memories $name
  }
}

# A far leaf gives the pin a slow edge: bank1's A_CLK, moved 595 um in run
# chip-x3's fourth try, read 209 ps of slew at global route (slow), against
# sign-off's 150 ps at the typical corner. A buf_16 beside such a pin then
# drives it. The resizer must see the moves first (EST-0104).
global_connect
estimate_parasitics -placement
foreach name $far_memories {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [pin_centre $iterm] pin_x pin_y
  set label [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name] \
    -location [um_location $pin_x $pin_y] -buffer_name clk_sram_${label} -net_name clk_sram_${label}_net
  estimate_parasitics -placement
  puts "clk_core balance: $name behind a buf_16 of its own beside it."
}
global_connect
estimate_parasitics -placement
puts "clk_core balance: [spread_line [top_sinks]] after."
