# Floorplan and scan targets of a placed block
# Run through ORFS's 'run' target, so the flow's settings are in the
# environment: CHECK_BLOCK is fce_chan or fce_chip, CHECK_ODB the database in
# RESULTS_DIR, and CHECK_CASE an optional script that spoils the loaded
# design to show that the check fails. Not checked yet: stitched scan chains
# (order, length, lockup latches, chain ends), since chains come later.

set passed 0
set failed 0

proc result { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL %-28s %s" $name $detail]
  }
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu_of { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set design $::env(CHECK_BLOCK)
if { [$block getName] != $design } {
  error "database holds [$block getName], not $design"
}
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Bad input: [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Targets
# The partition's outline is fixed for 52% at RTL freeze. Until then its
# band only catches a block that has outgrown the 960 um square or left it
# half empty.
set targets [dict create \
  fce_chan [dict create \
    utilization {0.45 0.62} \
    max_layer Metal5 \
    halo {RM_IHPSG13_1P_256x64_c2_bm_bist 20.0} \
    macros {
      {bank[^0-9]*0([^0-9]|$)} MX south-west
      {bank[^0-9]*1([^0-9]|$)} R0 north-west
    } \
    pins {
      west  {Metal3} {fail_data* fail_frame}
      east  {Metal3} {clk_core clk_d4 rclk core_rst_n d4_rst_n ring_rst_n ring_core_rst_n
                      ring_en ring_upd ring_in ring_out test_mode scan_en scan_in scan_out}
      north {Metal2 Metal4} {req_valid req_op* req_addr* req_data* req_credit rsp_valid
                             rsp_data* pool_empty spill_busy}
    }] \
  fce_chip [dict create \
    utilization {0.55 0.85} \
    max_layer TopMetal1 \
    supply_pairs {north 2 east 1 south 1 west 1} \
    halo {RM_IHPSG13_1P_256x64_c2_bm_bist 20.0 RM_IHPSG13_2P_256x32_c2_bm_bist 20.0 fce_chan 5.0} \
    macros {
      {^u_chan0$} R0 north-west
      {^u_chan1$} R0 south-west
      {^u_chan2$} MY north-east
      {^u_chan3$} MY south-east
      {bank0\W} MX {}
      {bank1\W} MX {}
      {bank2\W} R0 {}
      {bank3\W} R0 {}
      {fifo_lo} MX {}
      {fifo_hi} MX {}
    } \
    pins {
      west  {} {clk_core fail0_data* fail0_frame fail1_data* fail1_frame fmt_clk_w}
      east  {} {fail2_data* fail2_frame fail3_data* fail3_frame fmt_clk_e}
      north {} {spill_data* spill_valid spill_clk}
      south {} {rclk ring_rst_n ring_en ring_upd ring_in ring_out rst_n test_mode scan_en
                scan_in* scan_out*}
    }]]
set target [dict get $targets $design]

# Routing layers
set max_layer [dict get $target max_layer]
result "routing layers" [expr { $::env(MAX_ROUTING_LAYER) == $max_layer }] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $max_layer"

# Utilization: cells and macros over the core
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master isCover] || [$master getType] == "CORE_SPACER" } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { $cell_area / $core_area }]
lassign [dict get $target utilization] low high
result "utilization" [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% of %.0f x %.0f um, target %.0f to %.0f%%" [expr { 100 * $utilization }] \
    [um [$core dx]] [um [$core dy]] [expr { 100 * $low }] [expr { 100 * $high }]]
result "placed" [expr { $unplaced == 0 }] "$unplaced instances unplaced"

# Macro orientation and corner per instance
proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# Middle of the partition array, for the quadrants
set centres_x {}
set centres_y {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fce_chan" } {
    set box [$inst getBBox]
    lappend centres_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend centres_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
if { [llength $centres_x] } {
  set array_x [expr { [tcl::mathop::+ {*}$centres_x] / [llength $centres_x] }]
  set array_y [expr { [tcl::mathop::+ {*}$centres_y] / [llength $centres_y] }]
}

foreach { pattern orientation corner } [dict get $target macros] {
  set found [find_macro $pattern]
  if { [llength $found] != 1 } {
    result "macro $pattern" 0 "[llength $found] instances match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set problems {}
  if { [$inst getOrient] != $orientation } {
    lappend problems "orientation [$inst getOrient], target $orientation"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { $design == "fce_chan" } {
    # Flush with the named corner of the core
    if { [string match "south*" $corner] && [$box yMin] != [$core yMin] } {
      lappend problems "not flush with the south edge"
    }
    if { [string match "north*" $corner] && [$box yMax] != [$core yMax] } {
      lappend problems "not flush with the north edge"
    }
    if { [string match "*west" $corner] && [$box xMin] != [$core xMin] } {
      lappend problems "not flush with the west edge"
    }
  } elseif { $corner != "" } {
    # In the named quadrant of the partition array
    set box_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set box_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set north [expr { $box_y > $array_y }]
    set east [expr { $box_x > $array_x }]
    if { [string match "north*" $corner] != $north || [string match "*east" $corner] != $east } {
      lappend problems "not in the $corner quadrant of the array"
    }
  }
  result "macro [$inst getName]" [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] ? [join $problems "; "] : [string trim "$orientation [string map {- " "} $corner]"] }]
}

# Partition channels
if { $design == "fce_chip" } {
  set boxes {}
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    set inst [lindex [find_macro "^$name\$"] 0]
    dict set boxes $name [$inst getBBox]
  }
  set vertical [um [expr { [[dict get $boxes u_chan2] xMin] - [[dict get $boxes u_chan0] xMax] }]]
  set horizontal [um [expr { [[dict get $boxes u_chan0] yMin] - [[dict get $boxes u_chan1] yMax] }]]
  result "channels" [expr { $vertical > 0 && $vertical <= 50.0 && $horizontal > 0 && $horizontal <= 50.0 }] \
    [format "vertical %.2f um, horizontal %.2f um, at most 50" $vertical $horizontal]
}

# Clock generator fenced into the crossing of the channels
if { $design == "fce_chip" } {
  set fence ""
  foreach region [$block getRegions] {
    if { [$region getName] == "clock_generator" } {
      set fence [lindex [$region getBoundaries] 0]
    }
  }
  if { $fence == "" } {
    result "clock generator" 0 "no clock_generator fence"
  } else {
    set outside 0
    set members 0
    foreach inst [$block getInsts] {
      if { ![string match "u_clkgen*" [$inst getName]] } {
        continue
      }
      incr members
      set box [$inst getBBox]
      if { [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
           [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax] } {
        incr outside
      }
    }
    set offset [um [expr { max(abs(([$fence xMin] + [$fence xMax]) / 2 - $array_x),
                               abs(([$fence yMin] + [$fence yMax]) / 2 - $array_y)) }]]
    result "clock generator" [expr { $members > 0 && $outside == 0 && $offset < 25.0 }] \
      [format "%d cells, %d outside the fence, fence %.1f um from the crossing" $members $outside $offset]
  }
}

# Keep-outs: no row and no standard cell within the halo of a macro
set legal [expr { ![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL) != 0 }]
set halos [dict get $target halo]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![dict exists $halos [$master getName]] } {
    continue
  }
  set halo [dict get $halos [$master getName]]
  set box [$inst getBBox]
  set reach [dbu_of $halo]
  set x1 [expr { [$box xMin] - $reach }]
  set y1 [expr { [$box yMin] - $reach }]
  set x2 [expr { [$box xMax] + $reach }]
  set y2 [expr { [$box yMax] + $reach }]
  set intruders 0
  set nearest 1e9
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x2 && [$row_box xMax] > $x1 &&
         [$row_box yMin] < $y2 && [$row_box yMax] > $y1 } {
      incr rows_inside
    }
  }

  # Global placement is not legal yet, so there only the cut rows are judged.
  foreach other [expr { $legal ? [$block getInsts] : {} }] {
    set other_master [$other getMaster]
    if { [$other_master isBlock] || [$other_master isPad] || ![$other isPlaced] ||
         [$other_master getType] != "CORE" } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box xMin] < $x2 && [$other_box xMax] > $x1 &&
         [$other_box yMin] < $y2 && [$other_box yMax] > $y1 } {
      incr intruders
    }
  }
  set setting [expr { [string match "RM_IHPSG13_*" [$master getName]] || ![info exists ::env(BLOCK_HALO)] ?
                      $::env(SRAM_HALO) : $::env(BLOCK_HALO) }]
  result "keep-out [$inst getName]" [expr { $intruders == 0 && $rows_inside == 0 && $setting >= $halo }] \
    "$intruders cells and $rows_inside rows within $halo um, flow setting $setting um"
}

# Pin sides and layers
proc side_of_box { box } {
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    west [expr { [$box xMin] - [$die xMin] }] \
    east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    north [expr { [$die yMax] - [$box yMax] }]]
  set best ""
  set least 1e18
  foreach { side distance } $distances {
    if { $distance < $least } {
      set least $distance
      set best $side
    }
  }
  return $best
}

proc port_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [$shape getTechLayer] $shape]
    }
  }
  return {}
}

proc pad_box { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] getBBox]
    }
  }
  return ""
}

foreach { side layers patterns } [dict get $target pins] {
  set ports {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend ports $bterm
      }
    }
  }
  set wrong {}
  foreach bterm $ports {
    if { $design == "fce_chip" } {
      set box [pad_box $bterm]
      if { $box == "" } {
        lappend wrong "[$bterm getName] has no pad"
      } elseif { [side_of_box $box] != $side } {
        lappend wrong "[$bterm getName] on [side_of_box $box]"
      }
      continue
    }
    lassign [port_box $bterm] layer box
    if { $box == "" } {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    if { [side_of_box $box] != $side } {
      lappend wrong "[$bterm getName] on [side_of_box $box]"
    }
    if { [$layer getName] ni $layers } {
      lappend wrong "[$bterm getName] on [$layer getName]"
    }
    set middle_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set middle_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $side in {west east} && abs($middle_y - [$die yMax] / 2) > [dbu_of 60] } {
      lappend wrong "[$bterm getName] off mid-height"
    }
    if { $side == "north" && $middle_x < [$die xMax] - [dbu_of 170] } {
      lappend wrong "[$bterm getName] outside the east strip"
    }
  }
  result "pins $side" [expr { [llength $ports] > 0 && [llength $wrong] == 0 }] \
    [expr { [llength $wrong] ? "[llength $wrong] wrong, first [lrange $wrong 0 2]" :
            "[llength $ports] ports, [expr { $layers == {} ? {pads} : [join $layers /] }]" }]
}

# Pad ring
if { $design == "fce_chip" } {
  set clock_pad [pad_box [$block findBTerm clk_core]]
  set southernmost 1
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [pad_box $bterm]
    if { $box != "" && [side_of_box $box] == "west" && [$box yMin] < [$clock_pad yMin] } {
      set southernmost 0
      puts "  [$bterm getName] lies south of clk_core"
    }
  }
  result "clk_core pad" $southernmost "southernmost on the west edge"

  set supplies {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} } {
      dict lappend supplies [side_of_box [$inst getBBox]] $master
    }
  }
  foreach { side least } [dict get $target supply_pairs] {
    set counts {}
    foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
      lappend counts [llength [lsearch -all [expr { [dict exists $supplies $side] ? [dict get $supplies $side] : {} }] $master]]
    }
    result "supply pads $side" [expr { [tcl::mathfunc::min {*}$counts] >= $least }] \
      "vdd, vss, iovdd, iovss: [join $counts {, }], at least $least each"
  }
}

# Scan flip-flops
set flops 0
set plain {}
set enable_loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || ![string match "sg13g2_*df*" [$master getName]] } {
    continue
  }
  incr flops
  if { [$master findMTerm SCD] == "NULL" } {
    lappend plain [$inst getName]
  } elseif { [[$inst findITerm SCE] getNet] == "NULL" } {
    incr enable_loose
  }
}
result "scan flops" [expr { $flops > 0 && [llength $plain] == 0 }] \
  "$flops flip-flops, [llength $plain] without scan[expr { [llength $plain] ? ", first [lindex $plain 0]" : "" }]"
result "scan enable" [expr { $enable_loose == 0 }] "$enable_loose scan flops with SCE open"
puts "NOT CHECKED scan chains: stitching, order and lockup latches come with chain insertion"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
