# Spare cells, after global placement (POST_GLOBAL_PLACE_TCL)
# Clusters of spare gates, scan flops and antenna diodes, so that a later
# change in metal alone finds cells within SPARE_RADIUS of every register.
# A cluster sits at the register nearest the centre of each SPARE_PITCH
# square that holds registers, and more are added at any register still out
# of reach. The cells are fixed where they are put, and detailed placement
# legalizes the others around them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set radius [expr { $::env(SPARE_RADIUS) * $units }]
set pitch [expr { $::env(SPARE_PITCH) * $units }]
set target $::env(SPARE_CELLS)

# Cell mix, in the order in which a cluster takes them
set mix {
  sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_sdfrbpq_1 sg13g2_antennanp
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1 sg13g2_xor2_1
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_antennanp sg13g2_dlygate4sd3_1 sg13g2_inv_1
  sg13g2_nand2_1 sg13g2_nor2_1
}

# Exclusive regions, such as the clock generator's fence, take only the
# spares of a cluster for the registers inside, which join the region's group
set fences {}
set fence_groups {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend fence_groups [lindex [$region getGroups] 0]
  }
}
proc in_boxes { x1 y1 x2 y2 boxes } {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2 } {
      return 1
    }
  }
  return 0
}

# Registers of this level
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$master isSequential] } {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                          [expr { ([$box yMin] + [$box yMax]) / 2 }] \
                          [in_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fences]]
}
if { [llength $registers] == 0 } {
  utl::error FLW 760 "No register found for the spare clusters."
}

# Cluster anchors
set core [$block getCoreArea]
set squares [dict create]
foreach register $registers {
  lassign $register x y fenced
  if { $fenced } {
    continue
  }
  set key "[expr { ($x - [$core xMin]) / $pitch }] [expr { ($y - [$core yMin]) / $pitch }]"
  lassign $key column row
  set centre_x [expr { [$core xMin] + $column * $pitch + $pitch / 2 }]
  set centre_y [expr { [$core yMin] + $row * $pitch + $pitch / 2 }]
  set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
  if { ![dict exists $squares $key] || $distance < [lindex [dict get $squares $key] 2] } {
    dict set squares $key [list $x $y $distance]
  }
}
set anchors {}
foreach key [lsort [dict keys $squares]] {
  lappend anchors [lrange [dict get $squares $key] 0 1]
}

proc reach { x y anchors } {
  set nearest ""
  foreach anchor $anchors {
    lassign $anchor ax ay
    set distance [expr { hypot($x - $ax, $y - $ay) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}
while { 1 } {
  set worst 0
  set far ""
  foreach register $registers {
    lassign $register x y fenced
    set distance [reach $x $y $anchors]
    if { $distance > $worst } {
      set worst $distance
      set far [list $x $y]
    }
  }
  if { $worst <= $radius } {
    break
  }
  lappend anchors $far
}

# Sites: each row as its box, site width and orientation, and the fixed
# cells, macros with their halo, and blockages that rows must avoid
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                     [[$row getSite] getWidth] [$row getOrient]]
}
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set halo [expr { [string match "RM_*" [[$inst getMaster] getName]] || ![info exists ::env(BLOCK_HALO)] ?
                     $::env(SRAM_HALO) : $::env(BLOCK_HALO) }]
    set halo [expr { round($halo * $units) }]
    lappend obstacles [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                            [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  } elseif { [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} } {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outside [concat $obstacles $fences]

# Cells of a cluster go into the rows nearest its anchor, about a third of
# them in each, within 40 um of the anchor on either side, and step past
# anything in the way.
proc place_cluster { anchor masters } {
  upvar rows rows outside outside obstacles obstacles fences fences units units
  lassign $anchor ax ay
  set window [expr { 40 * $units }]
  set bounds [list $ax $ay [expr { $ax + 1 }] [expr { $ay + 1 }]]
  set fence [lsearch -exact [lmap box $fences { in_boxes {*}$bounds [list $box] }] 1]
  if { $fence >= 0 } {
    set avoid $obstacles
    lassign [lindex $fences $fence] fx1 fy1 fx2 fy2
  } else {
    set avoid $outside
  }
  set per_row [expr { ([llength $masters] + 2) / 3 }]
  set keyed {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2 site orient
    if { $fence >= 0 } {
      if { $y1 < $fy1 || $y2 > $fy2 } {
        continue
      }
      set x1 [expr { max($x1, $x1 + (($fx1 - $x1 + $site - 1) / $site) * $site) }]
      set x2 [expr { min($x2, $fx2) }]
    }
    set distance [expr { abs(($y1 + $y2) / 2 - $ay) }]
    if { $x1 < $ax + $window && $x2 > $ax - $window && $distance < 150 * $units } {
      lappend keyed [list $distance [list $x1 $y1 $x2 $y2 $site $orient]]
    }
  }
  set places {}
  set left $masters
  foreach item [lsort -integer -index 0 $keyed] {
    if { [llength $left] == 0 } {
      break
    }
    lassign [lindex $item 1] x1 y1 x2 y2 site orient
    set near {}
    foreach box $avoid {
      lassign $box bx1 by1 bx2 by2
      if { $by1 < $y2 && $y1 < $by2 && $bx2 > $ax - $window && $bx1 < $ax + $window } {
        lappend near $box
      }
    }
    set width 0
    foreach master [lrange $left 0 [expr { $per_row - 1 }]] {
      incr width [$master getWidth]
    }
    set start [expr { max($x1, $ax - $width / 2) }]
    set x [expr { $x1 + (($start - $x1 + $site - 1) / $site) * $site }]
    set row_end [expr { min($x2, $ax + $window) }]
    set placed 0
    while { [llength $left] && $placed < $per_row } {
      set master [lindex $left 0]
      set cell_end [expr { $x + [$master getWidth] }]
      if { $cell_end > $row_end } {
        break
      }
      set blocked 0
      foreach box $near {
        lassign $box bx1 by1 bx2 by2
        if { $x < $bx2 && $bx1 < $cell_end } {
          set blocked [expr { max($blocked, $bx2) }]
        }
      }
      if { $blocked } {
        set x [expr { $x1 + (($blocked - $x1 + $site - 1) / $site) * $site }]
        continue
      }
      lappend places [list $master $x $y1 $orient $fence]
      lappend obstacles [list $x $y1 $cell_end $y2]
      lappend outside [list $x $y1 $cell_end $y2]
      set x $cell_end
      set left [lrange $left 1 end]
      incr placed
    }
  }
  if { [llength $left] } {
    utl::error FLW 761 [format "Spare cluster at %.1f %.1f found no room for %d cells." \
      [expr { double($ax) / $units }] [expr { double($ay) / $units }] [llength $left]]
  }
  return $places
}

# Cells kept beside an anchor cell, such as the metal revision's ties
# beside their ring registers: the level's hook lists each group as the
# anchor and its cells in the variable beside.
if { [info exists beside] } {
  foreach group $beside {
    set anchor [lindex $group 0]
    set cells [lrange $group 1 end]
    set box [$anchor getBBox]
    set places [place_cluster [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                                    [expr { ([$box yMin] + [$box yMax]) / 2 }]] \
                  [lmap cell $cells { $cell getMaster }]]
    foreach cell $cells place $places {
      lassign $place master x y orient
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
    }
    puts [format "Kept %s beside %s." [join [lmap cell $cells { $cell getName }] ", "] [$anchor getName]]
  }
}

# Supplies and constants
set database [$block getDataBase]
set supplies {}
foreach { name type } {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supplies $name $net
}
set clock [$block findNet $::env(SPARE_CLOCK)]
if { $clock == "NULL" } {
  utl::error FLW 762 "Spare flops: no clock net $::env(SPARE_CLOCK)."
}
set tie_master [$database findMaster sg13g2_tielo]

proc join_supplies { inst supplies } {
  dict for { pin net } $supplies {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" } {
      $iterm connect $net
    }
  }
}

# Clusters
set count [llength $anchors]
set table [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $table "instance,master,x_um,y_um,orient,cluster"
set made 0
set tied 0
set flops 0
for { set cluster 0 } { $cluster < $count } { incr cluster } {
  set size [expr { ($target * ($cluster + 1)) / $count - ($target * $cluster) / $count }]
  set masters {}
  for { set i 0 } { $i < $size } { incr i } {
    lappend masters [$database findMaster [lindex $mix [expr { $i % [llength $mix] }]]]
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" &&
           !([$master isSequential] && [$mterm getName] eq "CLK") } {
        incr inputs
      }
    }
  }
  set ties [expr { ($inputs + 7) / 8 }]
  for { set i 0 } { $i < $ties } { incr i } {
    lappend masters $tie_master
  }

  set tag [format "%s_%02d" $prefix $cluster]
  set tie_nets {}
  set tie_cells {}
  set tie_loads {}
  set index 0
  foreach place [place_cluster [lindex $anchors $cluster] $masters] {
    lassign $place master x y orient fence
    if { $master eq $tie_master } {
      set name [format "%s_tie%d" $tag [llength $tie_nets]]
    } else {
      set name [format "%s_%02d" $tag $index]
      incr index
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if { $fence >= 0 } {
      [lindex $fence_groups $fence] addInst $inst
    }
    join_supplies $inst $supplies
    if { $master eq $tie_master } {
      set net [odb::dbNet_create $block ${name}_lo]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
      lappend tie_cells $inst
      incr tied
    } else {
      lappend tie_loads $inst
      incr made
    }
    puts $table [format "%s,%s,%.2f,%.2f,%s,%d" $name [$master getName] \
      [expr { double($x) / $units }] [expr { double($y) / $units }] $orient $cluster]
  }

  # Every input but a flop's clock on a tie, eight to a tie
  set load 0
  foreach inst $tie_loads {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [[$inst getMaster] isSequential] && [$mterm getName] eq "CLK" } {
        $iterm connect $clock
        incr flops
        continue
      }
      if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      $iterm connect [lindex $tie_nets [expr { $load / 8 }]]
      incr load
    }
  }

  # The flops stay free for the tree builder, which stops on a dont_touch
  # sink. Gates, diodes and ties are kept from repair, once their supplies
  # are joined, since global_connect skips dont_touch cells.
  foreach inst [concat $tie_loads $tie_cells] {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}
close $table

set worst 0
foreach register $registers {
  lassign $register x y
  set worst [expr { max($worst, [reach $x $y $anchors]) }]
}
puts [format "Spare cells: %d in %d clusters with %d ties, %d of them flops on %s, every register within %.1f um of a cluster." \
  $made $count $tied $flops $::env(SPARE_CLOCK) [expr { $worst / $units }]]
