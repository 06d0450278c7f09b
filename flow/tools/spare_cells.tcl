# Spare cells and metal revision ties of a level, on a stage's database
# Compares the spares with the table that placement wrote, checks their
# supplies, ties, clocks and open outputs, measures how far each register
# lies from a spare, and writes the table of the database read.
read_db $::env(RESULTS_DIR)/$::env(SPARE_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set failed 0

proc result { name ok detail } {
  global failed
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    set failed 1
  }
}

proc um { dbu } {
  global units
  return [format %.2f [expr { double($dbu) / $units }]]
}

if { [info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne "" } {
  puts "Spoiled case: $::env(SPARE_CASE)"
  source $::env(SPARE_CASE)
}

# Placement's table
set expected [dict create]
set table [open $::env(SPARE_TABLE) r]
set header [gets $table]
if { $header ne "instance,master,x_um,y_um,orient,cluster" } {
  utl::error FLW 770 "$::env(SPARE_TABLE) has no spare table header."
}
while { [gets $table line] >= 0 } {
  set fields [split $line ,]
  if { [llength $fields] != 6 } {
    utl::error FLW 771 "Unreadable spare table line: $line"
  }
  dict set expected [lindex $fields 0] [lrange $fields 1 end]
}
close $table
if { [dict size $expected] == 0 } {
  utl::error FLW 772 "$::env(SPARE_TABLE) lists no spare cell."
}

# The spares as placed
set spares [dict create]
foreach inst [$block getInsts] {
  if { [string match "${prefix}_*" [$inst getName]] } {
    dict set spares [$inst getName] $inst
  }
}
set moved {}
set missing {}
set unlisted {}
dict for { name row } $expected {
  lassign $row master x y orient cluster
  if { ![dict exists $spares $name] } {
    lappend missing $name
    continue
  }
  set inst [dict get $spares $name]
  lassign [$inst getLocation] ix iy
  if { [[$inst getMaster] getName] ne $master || [um $ix] ne [format %.2f $x] ||
       [um $iy] ne [format %.2f $y] || [$inst getOrient] ne $orient ||
       [$inst getPlacementStatus] ne "FIRM" } {
    lappend moved "$name ([[$inst getMaster] getName] at [um $ix] [um $iy] [$inst getOrient], [$inst getPlacementStatus])"
  }
}
dict for { name inst } $spares {
  if { ![dict exists $expected $name] } {
    lappend unlisted $name
  }
}
result "spares.placement" [expr { [llength $missing] + [llength $moved] + [llength $unlisted] == 0 }] \
  "[dict size $spares] of [dict size $expected] cells as placed, [llength $missing] missing, [llength $moved] changed or moved, [llength $unlisted] unlisted[expr { [llength $missing] ? ", first missing [lindex $missing 0]" : "" }][expr { [llength $moved] ? ", first changed [lindex $moved 0]" : "" }]"

# Supplies, marks, inputs, clocks and outputs
set supply_open {}
set marks {}
set inputs_open {}
set outputs_used {}
set clocks_off {}
set overloaded {}
set flops 0
set gates 0
set ties 0
dict for { name inst } $spares {
  set master [$inst getMaster]
  set sequential [$master isSequential]
  set tie [string match "sg13g2_tie*" [$master getName]]
  foreach { pin net } {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net } {
      lappend supply_open "$name/$pin"
    }
  }
  if { $sequential == [$inst isDoNotTouch] } {
    lappend marks "$name ([expr { [$inst isDoNotTouch] ? "dont_touch" : "free" }])"
  }
  if { $sequential } {
    incr flops
  } elseif { $tie } {
    incr ties
  } else {
    incr gates
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $sequential && [$mterm getName] eq "CLK" } {
      set driver ""
      if { $net ne "NULL" } {
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            set driver [[$other getInst] getMaster]
          }
        }
      }
      if { $net eq "NULL" || [$net getSigType] ne "CLOCK" ||
           ($::env(SPARE_TREE) && ($driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [$driver getName]])) } {
        lappend clocks_off "$name ([expr { $net eq "NULL" ? "open" : [$net getName] }])"
      }
      continue
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      if { $tie } {
        if { $net eq "NULL" || [llength [$net getITerms]] > 9 } {
          lappend overloaded "$name ([expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 }] loads)"
        }
      } elseif { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend outputs_used "$name/[$mterm getName]"
      }
      continue
    }
    set driver ""
    if { $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
    }
    if { $driver eq "" || ![string match "${prefix}_*_tie*" [$driver getName]] } {
      lappend inputs_open "$name/[$mterm getName]"
    }
  }
}
result "spares.supplies" [expr { [llength $supply_open] == 0 }] \
  "[llength $supply_open] supply pins open[expr { [llength $supply_open] ? ", first [lindex $supply_open 0]" : "" }]"
result "spares.marks" [expr { [llength $marks] == 0 }] \
  "$gates gates and diodes and $ties ties dont_touch, $flops flops free, [llength $marks] otherwise[expr { [llength $marks] ? ", first [lindex $marks 0]" : "" }]"
result "spares.inputs" [expr { [llength $inputs_open] + [llength $overloaded] == 0 }] \
  "[llength $inputs_open] inputs off a spare tie, [llength $overloaded] ties open or over 8 loads[expr { [llength $inputs_open] ? ", first [lindex $inputs_open 0]" : "" }][expr { [llength $overloaded] ? ", first [lindex $overloaded 0]" : "" }]"
result "spares.outputs" [expr { [llength $outputs_used] == 0 }] \
  "[llength $outputs_used] outputs connected[expr { [llength $outputs_used] ? ", first [lindex $outputs_used 0]" : "" }]"
result "spares.clocks" [expr { $flops > 0 && [llength $clocks_off] == 0 }] \
  "$flops flops, [llength $clocks_off] off [expr { $::env(SPARE_TREE) ? "a leaf of the clock tree" : "a clock net" }][expr { [llength $clocks_off] ? ", first [lindex $clocks_off 0]" : "" }]"

# Reach: every register of the level within SPARE_RADIUS of a spare
set points {}
dict for { name inst } $spares {
  if { ![string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set worst 0
set worst_name ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$master isSequential] || [dict exists $spares [$inst getName]] } {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  foreach point $points {
    lassign $point px py
    set distance [expr { hypot($x - $px, $y - $py) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest ne "" && $nearest > $worst } {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set limit [expr { $::env(SPARE_RADIUS) * $units }]
result "spares.reach" [expr { [llength $points] > 0 && $worst <= $limit }] \
  "$registers registers, the farthest [um [expr { round($worst) }]] um from a spare ($worst_name), at most $::env(SPARE_RADIUS)"

# Metal revision: both ties of each bit beside the bit's ring register, and
# the tie that the value picks driving it
if { [info exists ::env(METAL_REV_VALUE)] && $::env(METAL_REV_VALUE) ne "" } {
  for { set bit 0 } { $bit < 3 } { incr bit } {
    set problem ""
    set register ""
    foreach inst [$block getInsts] {
      set output [$inst findITerm Q]
      if { [[$inst getMaster] isSequential] && $output ne "NULL" && [$output getNet] ne "NULL" &&
           [string map {\\ ""} [[$output getNet] getName]] eq "u_ring_head.shift\[[expr { 29 + $bit }]\]" } {
        set register $inst
      }
    }
    set driving ""
    set found 0
    foreach { side master pin } {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
      set tie [$block findInst "u_ring_head.g_metal_rev\\\[$bit\\\].u_bit.u_$side"]
      if { $tie eq "NULL" } {
        set tie [$block findInst "u_ring_head.g_metal_rev\[$bit\].u_bit.u_$side"]
      }
      if { $tie eq "NULL" || [[$tie getMaster] getName] ne $master || ![$tie isDoNotTouch] } {
        set problem "no kept $master u_$side"
        continue
      }
      incr found
      set net [[$tie findITerm $pin] getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        lappend driving $side
      }
      if { $register ne "" } {
        set distance [expr { abs([lindex [$tie getLocation] 0] - [lindex [$register getLocation] 0]) +
                             abs([lindex [$tie getLocation] 1] - [lindex [$register getLocation] 1]) }]
        if { $distance > 20 * $units } {
          set problem "u_$side [um $distance] um from [$register getName]"
        }
      }
    }
    set value [expr { ($::env(METAL_REV_VALUE) >> $bit) & 1 }]
    if { $register eq "" } {
      set problem "no ring register u_ring_head.shift\[[expr { 29 + $bit }]\]"
    } elseif { $problem eq "" && $driving ne [expr { $value ? "high" : "low" }] } {
      set problem "driven by [expr { $driving eq "" ? "neither tie" : $driving }], value $value"
    }
    result "metal_rev.bit$bit" [expr { $found == 2 && $problem eq "" }] \
      [expr { $problem eq "" ? "tie $driving drives shift\[[expr { 29 + $bit }]\], both ties within 20 um of it" : $problem }]
  }
}

# The table of this database
if { [info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne "" } {
  set report [open $::env(SPARE_REPORT) w]
  puts $report "# Generated by flow/tools/spare_cells.tcl from $::env(DESIGN_NAME) [file tail $::env(SPARE_ODB)]"
  puts $report "instance,master,x_um,y_um,orient,cluster"
  foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    lassign [$inst getLocation] x y
    set cluster [expr { [dict exists $expected $name] ? [lindex [dict get $expected $name] 4] : "" }]
    puts $report "$name,[[$inst getMaster] getName],[um $x],[um $y],[$inst getOrient],$cluster"
  }
  close $report
}

if { $failed } {
  utl::error FLW 773 "Spare cell check failed."
}
puts "spare cells done"
