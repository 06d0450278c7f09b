# After global placement (POST_GLOBAL_PLACE_TCL)
source $::env(LIB_DIR)/global_place_post.tcl

# Top chain outputs behind test_mode
# The partitions' chains reach their pads through the RTL's AND with
# test_mode. The top chains' ends get the same gate, so that every
# scan_out pad is low outside test and none is timed in func.
set block [ord::get_db_block]
set test_mode [scan_core_net test_mode input]
foreach { in_port out_port } $::env(SCAN_PORTS) {
  set c2p ""
  foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "pad" } {
      set pad [$iterm getInst]
      set c2p [$pad findITerm c2p]
    }
  }
  if { $c2p eq "" } {
    utl::error FLW 736 "$out_port reaches no pad."
  }
  set chain_end [$c2p getNet]
  set name [regsub -all {[][]} $out_port _]
  set gate [odb::dbInst_create $block [[$block getDataBase] findMaster sg13g2_and2_1] ${name}gate]
  set gated [odb::dbNet_create $block ${name}gated]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  $c2p disconnect
  $c2p connect $gated
  lassign [$pad getLocation] x y
  $gate setLocation $x [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  puts "Gated $out_port by test_mode ([$gate getName])."
}

# Clock generator fence
# Made here rather than at the floorplan (see flow/fce_chip/floorplan.tcl).
# The generator's cells start at the fence's centre, and detailed placement
# legalizes them inside it.
set property [odb::dbStringProperty_find $block clock_generator_fence]
if { $property eq "NULL" } {
  utl::error FLW 737 "The floorplan kept no clock generator fence."
}
lassign [$property getValue] x1 y1 x2 y2
set region [odb::dbRegion_create $block clock_generator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region clock_generator]
set fenced {}
foreach inst [$block getInsts] {
  if { [string match "u_clkgen*" [$inst getName]] } {
    lappend fenced $inst
  }
}

# The generator's own logic
# Flat synthesis names the dividers' next-state and reset-age gates without
# the generator's prefix, so global placement left them where it had put
# the registers: in run chip-x3's second try 600 um north of the fence, and
# the dividers' outputs took 0.8 ns of slew. A gate joins the fence when
# every load of its output lies in the generator or among such gates, up to
# four levels ahead of a generator register. So do the lockup latches on the
# generator's clock, with their tie cells, which the scan stitch put beside
# the generator's registers before they moved.
proc generator_logic { fenced } {
  set inside [dict create]
  foreach inst $fenced {
    dict set inside [$inst getName] 1
  }
  for { set level 0 } { $level < 4 } { incr level } {
    set added 0
    foreach name [dict keys $inside] {
      set inst [[ord::get_db_block] findInst $name]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
             [[$iterm getMTerm] getName] eq "SCD" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set cell [$driver getInst]
          if { ![$driver isOutputSignal] || [dict exists $inside [$cell getName]] ||
               [[$cell getMaster] isSequential] || [[$cell getMaster] getType] ne "CORE" } {
            continue
          }
          set own 1
          foreach output [$cell getITerms] {
            if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if { ![$load isOutputSignal] && ![dict exists $inside [[$load getInst] getName]] } {
                set own 0
              }
            }
          }
          if { $own } {
            dict set inside [$cell getName] 1
            incr added
          }
        }
      }
    }
    if { $added == 0 } {
      break
    }
  }
  return [dict keys $inside]
}
set logic 0
foreach name [generator_logic $fenced] {
  set inst [$block findInst $name]
  if { [lsearch -exact $fenced $inst] < 0 } {
    lappend fenced $inst
    incr logic
  }
}
set latches 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] || [$inst findITerm GATE_N] eq "NULL" } {
    continue
  }
  set clock [[$inst findITerm GATE_N] getNet]
  if { $clock eq "NULL" || [$clock getName] ne "clk_core_in" } {
    continue
  }
  lappend fenced $inst
  set tie [[[$inst findITerm RESET_B] getNet] getITerms]
  foreach iterm $tie {
    if { [$iterm isOutputSignal] } {
      lappend fenced [$iterm getInst]
    }
  }
  incr latches
}
foreach inst $fenced {
  $group addInst $inst
  $inst setLocation [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]
  $inst setPlacementStatus PLACED
}
puts "Clock generator: [llength $fenced] cells fenced, $logic of them its own logic, $latches lockup latches."

# Pool registers kept in the top strip
# Placement pulls the pool's output registers towards the partition pins
# they drive: in run chip-g2 u_pool/rsp_valid[3] stood in the channel
# between the east partitions, 1,400 um from the pool's clock tree, and
# sign-off read 939 ps of clock slew at its clock pin (typical) and 1.31 ns
# of clk_core skew in the top. Every register of the pool below the
# array's north edge goes back into the strip at the same x, so that the
# long wire carries its data, which repair buffers, and not its clock.
set array_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fce_chan" } {
    set top_edge [[$inst getBBox] yMax]
    if { $array_top eq "" || $top_edge > $array_top } {
      set array_top $top_edge
    }
  }
}
if { $array_top eq "" } {
  utl::error FLW 748 "No partition found to bound the top strip."
}
set strip_y [expr { $array_top + 20 * [$block getDbUnitsPerMicron] }]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match "u_pool/*" [$inst getName]] || ![string match "sg13g2_s*df*" [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $array_top } {
    $inst setLocation $x $strip_y
    puts [format "Pool register %s moved %.0f um north into the strip." [$inst getName] \
      [expr { double($strip_y - $y) / [$block getDbUnitsPerMicron] }]]
    incr moved
  }
}
puts "Pool registers moved into the strip: $moved"

# Input pads that fan out across the die
# A pad's core pin is weak, and placement's design repair leaves the net it
# drives as it is: in run chip-f9 sign-off read 2.935 ns of slew on
# u_pad_test_mode's p2c and 3.611 ns at the far end of test_mode_in, which
# runs to the four partitions and the clock generator. Every input pad
# whose loads spread over more than 300 um gets a buf_16 on the core edge
# in front of it, and design repair then buffers the rest of the net from
# there. The clock pads are left to the trunk and the tree builder.
estimate_parasitics -placement
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spread_limit [expr { 300 * $units }]
set buffered 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_IOPadIn" } {
    continue
  }
  if { [string match "u_pad_clk_core*" [$inst getName]] || [string match "u_pad_rclk*" [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm p2c] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set spread [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
  set pin [[$inst findITerm p2c] getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 5 * $units), [$core xMax] - 5 * $units) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 5 * $units), [$core yMax] - 5 * $units) }]
  set far [expr { abs([lindex $xs 0] - $x) + abs([lindex $ys 0] - $y) }]
  if { $spread < $spread_limit && $far < $spread_limit } {
    continue
  }
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name ${name}_drive -net_name ${name}_driven
  puts [format "Pad %s: buf_16 at %.1f %.1f, loads spread %.0f um" [$inst getName] \
    [expr { double($x) / $units }] [expr { double($y) / $units }] [expr { double($spread) / $units }]]
  incr buffered
}
puts "Input pads buffered: $buffered"

# Long nets into the partitions
# The partitions' views give each input's constraints for a sharp edge and
# allow at most VIEW_MAX_TRANSITION there. A net from the top's logic that
# runs more than 300 um to a partition crosses the array on TopMetal1 or a
# channel, where no repeater can stand, so it gets a buf_16 beside its
# driver for its far partition pins. In run chip-i1 an a21oi_2 drove
# u_chan3/rsp_data[12] over that distance with 2.05 ns of slew, and in run
# chip-i2 the repair at global route chased such nets with 324 buffers
# that legalization then moved away from their wires.
set far_limit [expr { 300 * $units }]
set long_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if { [[$source getMaster] getType] ne "CORE" || [$source isDoNotTouch] ||
       [regexp {^sg13g2_(buf_16|tie)} $master] } {
    continue
  }
  set box [$driver getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set far {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "fce_chan" || ![$iterm isInputSignal] ||
         [string match "*clk*" [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin [$iterm getBBox]
    if { abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y) > $far_limit } {
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if { [llength $far] } {
    lappend long_nets [list [$net getName] $x $y $far]
  }
}
set index 0
foreach item $long_nets {
  lassign $item name x y far
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $far] \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name partition_drive_$index -net_name partition_drive_net_$index
  incr index
}
puts "Long nets into the partitions: $index driven by a buf_16 beside their drivers."

# Metal revision ties
# Both ties of each revision bit are fixed beside the bit's ring register
# (flow/lib/spares.tcl), so that a revision change moves only the bit's net
# from one tie's output to the other's.
set beside {}
for { set bit 0 } { $bit < 3 } { incr bit } {
  set register ""
  set ties {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set output [$inst findITerm Q]
    if { $output ne "NULL" && [$output getNet] ne "NULL" &&
         [string map {\\ ""} [[$output getNet] getName]] eq "u_ring_head.shift\[[expr { 29 + $bit }]\]" } {
      set register $inst
    } elseif { $name in [list "u_ring_head.g_metal_rev\[$bit\].u_bit.u_high" "u_ring_head.g_metal_rev\[$bit\].u_bit.u_low"] } {
      lappend ties $inst
    }
  }
  if { $register eq "" || [llength $ties] != 2 } {
    utl::error FLW 749 "Metal revision bit $bit: ring register or ties not found."
  }
  lappend beside [list $register {*}$ties]
}

source $::env(LIB_DIR)/spares.tcl

