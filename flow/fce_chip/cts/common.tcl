# Shared procedures of the top's clock steps
# Reads the database and the timer's arrivals; changes only what a caller asks.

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

proc clock_input { inst } {
  foreach name {A CLK A0} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

# clk_d2's partners: the register pairs that a timed path joins across
# clk_d2 and the top's clk_core, as "clk_core pin, clk_d2 pin", and the
# spread of clk_core's arrival minus clk_d2's over them (late arrivals,
# as the crossing skew counts them). Pairs with a partition or the
# generator's island are left out: the partitions have no clk_d2, and the
# island is timed against nothing. Used by the clock step (top_match.tcl)
# and by the repair after routing (route_post.tcl).
proc clock_pin_of { cell } {
  foreach name {CLK A_CLK B_CLK GATE} {
    set pin [get_pins -quiet $cell/$name]
    if { [llength $pin] == 1 } {
      return [get_full_name $pin]
    }
  }
  return ""
}
proc partner_pairs {} {
  set pairs [dict create]
  foreach { from to } {clk_d2 clk_core clk_core clk_d2} {
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      set capture [get_property $path endpoint_clock_pin]
      if { [get_property $start is_port] || $capture eq "NULL" } {
        continue
      }
      set launch [clock_pin_of [get_full_name [get_cells -of_objects $start]]]
      set capture [get_full_name $capture]
      if { $launch eq "" || [regexp {^u_(chan|clkgen)} $launch] || [regexp {^u_(chan|clkgen)} $capture] } {
        continue
      }
      if { $from eq "clk_d2" } {
        dict set pairs "$capture $launch" 1
      } else {
        dict set pairs "$launch $capture" 1
      }
    }
  }
  return [dict keys $pairs]
}
proc partner_spread {} {
  set low 1e9
  set high -1e9
  foreach pair $::d2_pairs {
    lassign $pair core d2
    set skew [expr { [arrival $core] - [arrival $d2] }]
    set low [expr { min($low, $skew) }]
    set high [expr { max($high, $skew) }]
  }
  return [list $low $high]
}
proc partner_gap {} {
  lassign [partner_spread] low high
  return [expr { ($low + $high) / 2 }]
}
