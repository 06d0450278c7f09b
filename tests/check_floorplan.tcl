# Floorplan and scan targets of a placed block
# Run through ORFS's 'run' target, so the flow's settings are in the
# environment: CHECK_BLOCK is fce_chan or fce_chip, CHECK_ODB the database in
# RESULTS_DIR, and CHECK_CASE an optional script that spoils the loaded
# design to show that the check fails. The scan chains are traced in the
# database itself, not taken from the stitcher's report.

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
    scan_chains {scan_in scan_out} \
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
    scan_chains {scan_in[4] scan_out[4] scan_in[5] scan_out[5]} \
    scan_gated 1 \
    scan_partitions {
      u_chan0 {scan_in[0] scan_out[0]}
      u_chan1 {scan_in[1] scan_out[1]}
      u_chan2 {scan_in[2] scan_out[2]}
      u_chan3 {scan_in[3] scan_out[3]}
    } \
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
  set gaps {}
  foreach { west east } {u_chan0 u_chan2 u_chan1 u_chan3} {
    lappend gaps [um [expr { [[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax] }]]
  }
  foreach { north south } {u_chan0 u_chan1 u_chan2 u_chan3} {
    lappend gaps [um [expr { [[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax] }]]
  }
  result "channels" [expr { [tcl::mathfunc::min {*}$gaps] > 0 && [tcl::mathfunc::max {*}$gaps] <= 50.0 }] \
    [format "vertical %.2f and %.2f um, horizontal %.2f and %.2f um, at most 50" {*}$gaps]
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

  # Each channel's fail pads beside its partition: the middle of the pads
  # within the partition's height, so that its fail nets run straight in
  foreach index {0 1 2 3} {
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
      if { ![string match "fail${index}_*" [$bterm getName]] } {
        continue
      }
      set box [pad_box $bterm]
      if { $box != "" } {
        set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr count
      }
    }
    set partition [$block findInst u_chan$index]
    if { $count == 0 || $partition == "NULL" } {
      result "fail pads u_chan$index" 0 "$count pads, partition [expr { $partition == "NULL" ? "missing" : "found" }]"
      continue
    }
    set box [$partition getBBox]
    set middle [expr { $sum / $count }]
    result "fail pads u_chan$index" [expr { $middle >= [$box yMin] && $middle <= [$box yMax] }] \
      [format "%d pads, middle at y %.0f um, partition from %.0f to %.0f um" $count \
        [um $middle] [um [$box yMin]] [um [$box yMax]]]
  }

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

# Scan flip-flops and lockup latches
# Spare flops stay off the chains. A flop counts as a spare only by its
# name and with its data, scan data and scan enable all on tie cells.
proc tied_spare { inst } {
  if { ![info exists ::env(SPARE_PREFIX)] || ![string match "$::env(SPARE_PREFIX)_*" [$inst getName]] } {
    return 0
  }
  foreach pin {D SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      return 0
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { !$tied } {
      return 0
    }
  }
  return 1
}
set scan_flops {}
set spare_flops {}
set lockups {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  if { [$master findMTerm SCD] != "NULL" && [tied_spare $inst] } {
    lappend spare_flops $inst
  } elseif { [$master findMTerm SCD] != "NULL" } {
    lappend scan_flops $inst
  } elseif { [string match "sg13g2_dllrq_*" [$master getName]] } {
    lappend lockups $inst
  } elseif { [string match "sg13g2_*df*" [$master getName]] } {
    lappend plain [$inst getName]
  }
}
result "scan flops" [expr { [llength $scan_flops] > 0 && [llength $plain] == 0 }] \
  "[expr { [llength $scan_flops] + [llength $plain] }] flip-flops, [llength $plain] without scan[expr { [llength $plain] ? ", first [lindex $plain 0]" : "" }], and [llength $spare_flops] spare scan flops with tied inputs counted apart"

# Driver of a net through buffers, delay cells and inverters, as a kind
# (port, pin or open), the port or pin, and the inversions on the way
proc trace_back { net } {
  set inversions 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
      return [list pin $driver $inversions]
    }
    if { [string match "sg13g2_inv*" $master] } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open "" $inversions]
}

# A pad's core pin is named by the pad's port
proc driver_name { kind object } {
  if { $kind == "port" } {
    return "port [$object getName]"
  }
  if { $kind == "open" } {
    return "open"
  }
  set inst [$object getInst]
  if { [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
    set net [[$inst findITerm pad] getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] } {
      return "pad [[lindex [$net getBTerms] 0] getName]"
    }
  }
  return "[$inst getName]/[[$object getMTerm] getName]"
}

proc pad_cell { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Name of the source an input must come from: its pad at the chip, the port
# in a partition
proc input_source { port } {
  return "[expr { [pad_cell $port] == "" ? "port" : "pad" }] $port"
}

# Core side of an output: the port's own net in a partition, the net on
# its pad's c2p pin at the chip
proc output_net { port } {
  set pad [pad_cell $port]
  if { $pad != "" } {
    return [[$pad findITerm c2p] getNet]
  }
  set bterm [[ord::get_db_block] findBTerm $port]
  return [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
}

# Clock tree of a clock pin: the first driver back through buffers, delay
# cells, inverters and clock gates, or a port, with the inversions
proc clock_root { iterm } {
  set net [$iterm getNet]
  set inversions 0
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return "[[lindex [$net getBTerms] 0] getName] $inversions"
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match "sg13g2_inv*" $master] } {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return "[expr { $net == "NULL" ? "open" : [$net getName] }] $inversions"
}

# Chain links: the source of every SCD, lockup latch D and chain output,
# where a source is a scan flop, a lockup latch, a port or another driver
set chain_ports [dict get $target scan_chains]
set elements [dict create]
set sinks {}
foreach inst $scan_flops {
  dict set elements [$inst getName] $inst
  lappend sinks [list [$inst getName] [[$inst findITerm SCD] getNet]]
}
set latch_names [dict create]
foreach inst $lockups {
  dict set elements [$inst getName] $inst
  dict set latch_names [$inst getName] 1
  lappend sinks [list [$inst getName] [[$inst findITerm D] getNet]]
}

# At the chip every scan_out pad takes a chain's end through an AND with
# test_mode. The gate's other input is then where the chain ends.
set gate_functions {
  and2   {$A && $B}
  nand2  {!($A && $B)}
  or2    {$A || $B}
  nor2   {!($A || $B)}
  nand2b {!(!$A_N && $B)}
  nor2b  {!($A || !$B_N)}
}

proc gate_output { function values } {
  dict with values {}
  return [expr $function]
}

# The net at the gate's data input, and a problem if the gate is not there
proc test_gate { out_port } {
  global gate_functions
  set end [output_net $out_port]
  lassign [trace_back $end] kind gate inverted
  set function ""
  if { $kind == "pin" } {
    set function [regsub {^sg13g2_(.*)_[0-9]+$} [[[$gate getInst] getMaster] getName] {\1}]
  }
  if { ![dict exists $gate_functions $function] } {
    return [list $end "no test_mode gate before $out_port, driven by [driver_name $kind $gate]"]
  }
  set data ""
  set mode ""
  set inputs 0
  foreach iterm [[$gate getInst] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr inputs
    lassign [trace_back [$iterm getNet]] kind object inversions
    if { [driver_name $kind $object] == [input_source test_mode] } {
      set mode [list [[$iterm getMTerm] getName] $inversions]
    } else {
      set data [list [[$iterm getMTerm] getName] $inversions [$iterm getNet]]
    }
  }
  if { $inputs != 2 || $data == "" || $mode == "" } {
    return [list $end "[[$gate getInst] getName] before $out_port does not take test_mode and one other input"]
  }
  lassign $data data_pin data_inversions data_net
  lassign $mode mode_pin mode_inversions
  foreach { value enable } {0 0 0 1 1 0 1 1} {
    set values [dict create $data_pin [expr { $value ^ ($data_inversions % 2) }] \
                            $mode_pin [expr { $enable ^ ($mode_inversions % 2) }]]
    set output [expr { [gate_output [dict get $gate_functions $function] $values] ^ ($inverted % 2) }]
    if { $output != ($value && $enable) } {
      return [list $end "[[$gate getInst] getName] before $out_port is no AND with test_mode"]
    }
  }
  return [list $data_net ""]
}

set gated [expr { [dict exists $target scan_gated] && [dict get $target scan_gated] }]
foreach { in_port out_port } $chain_ports {
  set end [output_net $out_port]
  if { $gated } {
    lassign [test_gate $out_port] end problem
    result "scan gate $out_port" [expr { $problem == "" }] \
      [expr { $problem == "" ? "chain end AND test_mode" : $problem }]
  }
  lappend sinks [list "end $out_port" $end]
}
set loads [dict create]
set link_inversions [dict create]
foreach sink $sinks {
  lassign $sink name net
  lassign [trace_back $net] kind object inversions
  set source [driver_name $kind $object]
  if { $kind == "pin" && [dict exists $elements [[$object getInst] getName]] &&
       [[$object getMTerm] getName] in {Q Q_N} } {
    set source [[$object getInst] getName]
    incr inversions [expr { [[$object getMTerm] getName] == "Q_N" }]
  }
  dict lappend loads $source $name
  dict set link_inversions $name $inversions
}

proc label { name } {
  return [regsub {^(port|pad|end) } $name ""]
}

# Chain heads: sources that are neither scan flops nor lockup latches
set heads {}
foreach source [dict keys $loads] {
  if { ![dict exists $elements $source] } {
    lappend heads $source
  }
}
set expected_heads {}
foreach { in_port out_port } $chain_ports {
  lappend expected_heads [input_source $in_port]
}
set stray {}
foreach head $heads {
  if { $head ni $expected_heads } {
    lappend stray "[label $head] to [label [lindex [dict get $loads $head] 0]]"
  }
}
set chain_count [expr { [llength $chain_ports] / 2 }]
result "scan chain count" [expr { [llength $heads] == $chain_count && [llength $stray] == 0 }] \
  "[llength $heads] chain heads, $chain_count expected[expr { [llength $stray] ? ", unexpected [join [lrange $stray 0 1] {, }]" : "" }]"

# Each chain from its input, one link at a time
set on_chain [dict create]
set chains {}
foreach { in_port out_port } $chain_ports {
  set members {}
  set inverted 0
  set problem ""
  set at [input_source $in_port]
  while { 1 } {
    set next [expr { [dict exists $loads $at] ? [dict get $loads $at] : {} }]
    if { [llength $next] != 1 } {
      set problem "[llength $next] scan loads after [label $at]"
      break
    }
    set sink [lindex $next 0]
    incr inverted [dict get $link_inversions $sink]
    if { [string match "end *" $sink] } {
      if { $sink != "end $out_port" } {
        set problem "reaches [label $sink]"
      }
      break
    }
    if { [dict exists $on_chain $sink] } {
      set problem "meets $sink again"
      break
    }
    dict set on_chain $sink $in_port
    lappend members $sink
    set at $sink
  }
  set length 0
  foreach name $members {
    incr length [expr { ![dict exists $latch_names $name] }]
  }
  lappend chains [list $in_port $members $length]
  result "scan chain $in_port" [expr { $problem == "" && $length > 0 }] \
    "[expr { $problem == "" ? "to $out_port" : $problem }], $length flops, [expr { [llength $members] - $length }] lockup latches, $inverted inversions"
}

# Every scan flop and lockup latch on a chain
set off_chain {}
foreach inst [concat $scan_flops $lockups] {
  if { ![dict exists $on_chain [$inst getName]] } {
    lappend off_chain [$inst getName]
  }
}
set total 0
foreach chain $chains {
  incr total [lindex $chain 2]
}
result "scan coverage" [expr { [llength $scan_flops] > 0 && [llength $off_chain] == 0 }] \
  "$total flops on the chains in all, [expr { [llength $scan_flops] - $total }] of [llength $scan_flops] scan flops and [expr { [llength $lockups] + $total - [dict size $on_chain] }] of [llength $lockups] lockup latches left out[expr { [llength $off_chain] ? ", first [lindex $off_chain 0]" : "" }]"

if { [llength $chains] > 1 } {
  set lengths {}
  foreach chain $chains {
    lappend lengths [lindex $chain 2]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { $longest ? 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 100.0 }]
  result "scan balance" [expr { $longest > 0 && $spread <= 1.0 }] \
    [format "%s flops, %.2f%% apart, at most 1%%" [join $lengths " and "] $spread]
}

# Lockup latches exactly where the clock tree changes, each on the
# launching flop's clock. No chain and no tree ends on a synchronizer's
# first stage.
set roots [dict create]
foreach inst $scan_flops {
  dict set roots [$inst getName] [clock_root [$inst findITerm CLK]]
}
# Sources of synchronized crossings: flops that reach a first stage's data
# input through logic alone
set crossing_source [dict create]
foreach inst [$block getInsts] {
  if { ![string match "*.stage1*" [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [[$driver getMaster] isSequential] } {
        dict set crossing_source [$driver getName] 1
      } else {
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
}
set changes 0
set lockup_problems {}
set ends 0
set first_stages {}
set source_ends {}
foreach chain $chains {
  set previous ""
  set between {}
  foreach name [concat [lindex $chain 1] [list ""]] {
    if { [dict exists $latch_names $name] } {
      lappend between $name
      continue
    }
    if { $previous != "" && ($name == "" || [llength $between]) } {
      incr ends
      if { [string match "*.stage1*" $previous] } {
        lappend first_stages $previous
      }
      if { [dict exists $crossing_source $previous] } {
        lappend source_ends $previous
      }
    }
    if { $previous == "" || $name == "" } {
      foreach latch $between {
        lappend lockup_problems "$latch at the end of chain [lindex $chain 0]"
      }
    } else {
      set launch [dict get $roots $previous]
      set capture [dict get $roots $name]
      if { $launch != $capture } {
        incr changes
      }
      if { $launch != $capture && [llength $between] == 0 } {
        lappend lockup_problems "none from [lindex $launch 0] to [lindex $capture 0] before $name"
      } elseif { $launch == $capture && [llength $between] } {
        lappend lockup_problems "[lindex $between 0] within [lindex $launch 0]"
      } elseif { [llength $between] > 1 } {
        lappend lockup_problems "[llength $between] latches before $name"
      } elseif { [llength $between] } {
        set gate [clock_root [[dict get $elements [lindex $between 0]] findITerm GATE_N]]
        if { $gate != $launch } {
          lappend lockup_problems "[lindex $between 0] gated by [lindex $gate 0], launched by [lindex $launch 0]"
        }
      }
    }
    set previous $name
    set between {}
  }
}
result "lockup latches" [expr { $total > 0 && [llength $lockup_problems] == 0 }] \
  "[expr { $total ? "" : "no chain traced, " }][dict size $latch_names] latches, $changes clock tree changes on the chains[expr { [llength $lockup_problems] ? ", [llength $lockup_problems] wrong, first [lindex $lockup_problems 0]" : "" }]"
result "scan chain ends" [expr { $ends > 0 && [llength $first_stages] == 0 && [llength $source_ends] == 0 }] \
  "$ends chain and tree ends, [llength $first_stages] on a synchronizer's first stage[expr { [llength $first_stages] ? ", first [lindex $first_stages 0]" : "" }], [llength $source_ends] on a crossing source of [dict size $crossing_source][expr { [llength $source_ends] ? ", first [lindex $source_ends 0]" : "" }]"

set loose {}
foreach inst $lockups {
  lassign [trace_back [[$inst findITerm RESET_B] getNet]] kind object inversions
  if { $kind != "pin" || ![string match "sg13g2_tiehi*" [[[$object getInst] getMaster] getName]] ||
       $inversions % 2 } {
    lappend loose "[$inst getName] from [driver_name $kind $object]"
  }
}
result "lockup reset" [expr { [llength $loose] == 0 && ([llength $lockups] > 0 || $changes == 0) }] \
  "[llength $loose] of [llength $lockups] latches with RESET_B not tied high[expr { [llength $loose] ? ", first [lindex $loose 0]" : "" }]"

# Scan enable at every scan flop, clock gate and partition
set enable_pins {}
foreach inst $scan_flops {
  lappend enable_pins [$inst findITerm SCE]
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match "sg13g2_slgcp*" [[$inst getMaster] getName]] } {
    lappend enable_pins [$inst findITerm SCE]
    incr gates
  }
}
set partitions [expr { [dict exists $target scan_partitions] ? [dict get $target scan_partitions] : {} }]
foreach { partition ports } $partitions {
  set inst [$block findInst $partition]
  if { $inst != "NULL" } {
    lappend enable_pins [$inst findITerm scan_en]
  }
}
set enable [input_source scan_en]
set elsewhere {}
foreach pin $enable_pins {
  lassign [trace_back [$pin getNet]] kind object inversions
  set source [driver_name $kind $object]
  if { $source != $enable || $inversions % 2 } {
    lappend elsewhere "[[$pin getInst] getName] from $source"
  }
}
result "scan enable" [expr { [llength $elsewhere] == 0 }] \
  "[llength $elsewhere] of [llength $enable_pins] pins off $enable ([llength $scan_flops] scan flops, $gates clock gates, [expr { [llength $partitions] / 2 }] partitions)[expr { [llength $elsewhere] ? ", first [lindex $elsewhere 0]" : "" }]"

# Partition chains at the chip: the scan_in pad straight to the partition,
# its scan_out through the test_mode gate to the scan_out pad
foreach { partition ports } $partitions {
  lassign $ports in_port out_port
  set inst [$block findInst $partition]
  if { $inst == "NULL" } {
    result "scan link $partition" 0 "no instance"
    continue
  }
  set problems {}
  lassign [trace_back [[$inst findITerm scan_in] getNet]] kind object inversions
  set source [driver_name $kind $object]
  if { $source != [input_source $in_port] || $inversions % 2 } {
    lappend problems "scan_in from $source, $inversions inversions"
  }
  lassign [test_gate $out_port] net problem
  lassign [trace_back $net] kind object inversions
  set source [driver_name $kind $object]
  if { $problem != "" } {
    lappend problems $problem
  } elseif { $source != "$partition/scan_out" || $inversions % 2 } {
    lappend problems "$out_port gate takes $source, $inversions inversions"
  }
  result "scan link $partition" [expr { [llength $problems] == 0 }] \
    [expr { [llength $problems] ? [join $problems "; "] : "$in_port to scan_in, scan_out AND test_mode to $out_port" }]
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
