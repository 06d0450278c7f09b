# Clock tree leaves, after the tree builder
# Shared by both levels' POST_CTS_TCL: splits of over-full clock nets, the
# mean clock latency, and the SRAMs' clock pins back on the register tree.
set block [ord::get_db_block]

foreach name $::kept_clock_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::warn FLW 740 "Kept cell $name was removed by the tree builder."
    continue
  }
  $inst setDoNotTouch 1
}

# Clock nets over the kit's fanout limit of 8
# The tree builder leaves the roots of some small trees driving 16 buffers.
# Each such driver gets a twin on its own input net, which takes the eastern
# half of the loads.
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if { $driver eq "" || [llength $loads] <= 8 } {
    continue
  }
  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set twin_iterm [$twin findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $twin_iterm connect $twin_net
    } elseif { [$iterm isInputSignal] } {
      $twin_iterm connect [$iterm getNet]
    }
  }
  lassign [$driver getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  set loads [lsort -integer -index 0 $loads]
  foreach load [lrange $loads [expr { [llength $loads] / 2 }] end] {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  puts "Split [$net getName]: [llength $loads] loads over [$driver getName] and [$twin getName]."
}
global_connect
estimate_parasitics -placement

# Mean arrival at a clock's register and SRAM clock pins
proc mean_latency { clock } {
  set pins [all_registers -clock_pins -clock $clock]
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Mean arrival at the registers of a clock that drive output pads
proc output_latency { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set output [$inst findITerm Q]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [string match sg13g2_IOPadOut* [[[$load getInst] getMaster] getName]] } {
        set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 712 "No register of $clock drives an output pad."
  }
  return [expr { $sum / $count }]
}

# SRAM clock pins and forwarding inverters on the register tree
# Each pin joins a leaf of the tree that grew from its old net, one with fewer
# than eight loads, so the kit's fanout limit still holds. The tree builder's
# delay branches end early, so the leaf is picked by its driver's arrival
# against a target, with 1 ps for each um of added wire. The target is the
# clock's mean for an SRAM, and for a forwarding inverter the mean of the
# output registers that launch against it.
set units [$block getDbUnitsPerMicron]
set buffer_masters [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name clock_name kind
  if { $kind eq "outputs" } {
    set target [output_latency $clock_name]
  } else {
    set target [mean_latency $clock_name]
  }
  set forwarding [[$block findInst $inst_name] isDoNotTouch]
  [$block findInst $inst_name] setDoNotTouch 0
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_x [expr { ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 }]
  set pin_y [expr { ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 }]
  set best ""
  set front [list [$block findNet $net_name]]
  while { [llength $front] } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set loads {}
    set driver ""
    set buffers {}
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        set driver [$load getInst]
        set driver_iterm $load
        continue
      }
      lappend loads $load
      set master [[$load getInst] getMaster]
      set name [$master getName]
      if { ![dict exists $buffer_masters $name] } {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set buffer_masters $name \
          [expr { $lib_cell ne "" && [get_property $lib_cell is_buffer] }]
      }
      if { [dict get $buffer_masters $name] } {
        foreach output [[$load getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend buffers [$output getNet]
          }
        }
      }
    }
    if { [llength $buffers] } {
      lappend front {*}$buffers
      continue
    }
    if { $driver eq "" || [llength $loads] >= 8 } {
      continue
    }
    set output [get_pins -quiet [$driver getName]/[[$driver_iterm getMTerm] getName]]
    if { $output eq "" } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($units) }]
    set score [expr { abs([get_property $output arrival_max_rise] - $target) + 0.001 * $distance }]
    if { $best eq "" || $score < $best_score } {
      set best $net
      set best_score $score
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 711 "No leaf of $net_name with room for $inst_name/$pin_name."
  }
  $iterm connect $best
  [$block findInst $inst_name] setDoNotTouch $forwarding
  puts [format "Connected %s/%s to leaf %s, %.1f um from its driver." \
    $inst_name $pin_name [$best getName] $best_distance]
}
estimate_parasitics -placement

