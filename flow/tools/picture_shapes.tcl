# Shapes for the layout picture: instances, supply straps and ports
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_SHAPES) w]

proc box_line { kind box } {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $handle [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isPad] || [$master isCover] } {
    set kind pad
  } elseif { [$master isBlock] } {
    set kind [expr { [string match "RM_IHPSG13_*" [$master getName]] ? "sram" : "block" }]
  } elseif { [info exists ::env(SPARE_PREFIX)] && [string match "$::env(SPARE_PREFIX)_*" [$inst getName]] } {
    set kind spare
  } else {
    set kind cell
  }
  puts $handle [box_line $kind [$inst getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [box_line region $box]
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        puts $handle [box_line [[$box getTechLayer] getName] $box]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [box_line pin $box]
    }
  }
}
close $handle
