# Clock tree, after the tree builder (POST_CTS_TCL)
# The flow runs with SKIP_CTS_REPAIR_TIMING = 1, so timing is repaired here,
# once the port budgets follow the built tree.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# SRAM clock pins on the register tree
# Each pin joins a leaf of the tree that grew from its old net, one with fewer
# than eight loads, so the kit's fanout limit still holds. The tree builder's
# delay branches end early, so the leaf is picked by its driver's arrival
# against the clock's mean, with 1 ps for each um of added wire.
set units [$block getDbUnitsPerMicron]
set buffer_masters [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name clock_name
  set target [mean_latency $clock_name]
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
  puts [format "Connected %s/%s to leaf %s, %.1f um from its driver." \
    $inst_name $pin_name [$best getName] $best_distance]
}
estimate_parasitics -placement

# clk_d4 at clk_core's latency
# Its tree is far smaller than clk_core's, and crossings between the two
# allow 0.5 ns of skew. Delay cells go on its port net, the longest first;
# a cell that would overshoot comes out again and the next smaller is tried.
set d4_port [$block findBTerm [get_full_name [get_property [get_clocks clk_d4] sources]]]
set gap [expr { [mean_latency clk_core] - [mean_latency clk_d4] }]
puts [format "clk_d4 starts %.3f ns ahead of clk_core." $gap]
set root [lindex [[$d4_port getNet] getITerms] 0]
lassign [[$root getInst] getLocation] root_x root_y
set location [list [expr { $root_x / double([$block getDbUnitsPerMicron]) }] \
  [expr { $root_y / double([$block getDbUnitsPerMicron]) }]]
set index 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  while { $gap > 0 } {
    insert_buffer -buffer_cell $cell -net [[$d4_port getNet] getName] -location $location \
      -buffer_name clk_d4_delay_$index -net_name clk_d4_delay_net_$index
    set inst [[lindex [[$d4_port getNet] getITerms] 0] getInst]
    estimate_parasitics -placement
    set new_gap [expr { [mean_latency clk_core] - [mean_latency clk_d4] }]
    if { abs($new_gap) >= abs($gap) } {
      # Undone by hand: remove_buffers strips every buffer when a name
      # does not match.
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set delayed [$iterm getNet]
        } elseif { [$iterm isInputSignal] } {
          set source [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach iterm [$delayed getITerms] {
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbNet_destroy $delayed
      estimate_parasitics -placement
      break
    }
    puts [format "Inserted %s (%s): clk_d4 %.3f ns ahead." [$inst getName] $cell $new_gap]
    set gap $new_gap
    incr index
  }
}

# Timing against the built tree
set ::clock_tree_built 1
source $::env(CHAN_SDC)
estimate_parasitics -placement
foreach clock {clk_core clk_d4 rclk} {
  puts [format "%s mean latency %.3f ns" $clock [mean_latency $clock]]
}

# The scan enable is left free here, as sign-off's modes hold it: its net
# then gets buffered, and shift paths get hold repair. The case analysis
# would leave its 3,400 loads on the bare port.
unset_case_analysis [get_ports scan_en]
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
