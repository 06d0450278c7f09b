# Floorplan helpers shared by fce_chan and fce_chip

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# The one instance of a master whose name matches a pattern
proc find_instance { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp -- $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 701 "Expected one $master matching '$pattern', found [llength $found]."
  }
  return [lindex $found 0]
}

# Fix an instance with the lower left corner of its outline at x y
proc place_instance { inst x y orientation } {
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr { [dbu $x] - [$box xMin] }] [expr { [dbu $y] - [$box yMin] }]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s (%s) at %.3f %.3f to %.3f %.3f" [$inst getName] $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Ports in the order given, one per step along an edge from start, cycling
# through the layers. Each port lands on a track of its layer.
proc place_port_row { ports edge layers start step } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set position $start
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set layer [$tech findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set pitch [microns [$layer getPitch]]
    if { $edge == "north" || $edge == "south" } {
      set x [expr { round($position / $pitch) * $pitch }]
      set y [expr { $edge == "north" ? [microns [$die yMax]] : [microns [$die yMin]] }]
      set size [list $width [expr { 4 * $width }]]
    } else {
      set y [expr { round($position / $pitch) * $pitch }]
      set x [expr { $edge == "east" ? [microns [$die xMax]] : [microns [$die xMin]] }]
      set size [list [expr { 4 * $width }] $width]
    }
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
    incr index
  }
}

# Bus bits in index order, with scalar ports as they come
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
        lappend bits [list $bit $name]
      } else {
        lappend bits [list 0 $name]
      }
    }
    if { [llength $bits] == 0 } {
      utl::error FLW 702 "No port matches '$pattern'."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
