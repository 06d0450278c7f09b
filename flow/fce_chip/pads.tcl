source $::env(LIB_DIR)/floorplan.tcl

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The pad of a chip pin, found through the net on its port
# Synthesis leaves a buffer between some output pads and their pins. It is
# taken out here, so that every pad's pad pin is the chip pin's net.
proc find_pad { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  return ""
}

proc pad_of { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 711 "No chip pin $port."
  }
  set net [$bterm getNet]
  set pad [find_pad $net]
  set buffer [expr { [llength [$net getITerms]] == 1 ? [[lindex [$net getITerms] 0] getInst] : "" }]
  if { $pad == "" && $buffer != "" && [string match "sg13g2_buf_*" [[$buffer getMaster] getName]] } {
    set inner [[$buffer findITerm A] getNet]
    if { $inner != "NULL" } {
      set pad [find_pad $inner]
      if { $pad != "" && [llength [$inner getITerms]] == 2 } {
        set pad_pin [$pad findITerm pad]
        odb::dbInst_destroy $buffer
        $pad_pin disconnect
        $pad_pin connect $net
        odb::dbNet_destroy $inner
      }
    }
  }
  if { $pad == "" } {
    utl::error FLW 712 "Chip pin $port reaches no pad."
  }
  return [$pad getName]
}

proc pads_of { ports } {
  set pads {}
  foreach port $ports {
    lappend pads [pad_of $port]
  }
  return $pads
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Supply pads of a side, one core and one I/O pair from each g_supply_SIDE
# block
proc supply_pads { side index } {
  set pads {}
  foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] getName] == $master &&
           [regexp "g_supply_${side}\\W+${index}\\W" [$inst getName]] } {
        lappend found [$inst getName]
      }
    }
    if { [llength $found] > 1 } {
      utl::error FLW 713 "More than one $master for $side $index."
    }
    lappend pads {*}$found
  }
  if { [llength $pads] != 0 && [llength $pads] != 4 } {
    utl::error FLW 714 "Incomplete supply group $side $index."
  }
  return $pads
}

# Pad rows
set IO_OFFSET [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $IO_OFFSET

# Pads of a side, spread evenly between the corners on whole microns, in the
# order given (west to east, or south to north)
proc place_side { row pads } {
  set die [[ord::get_db_block] getDieArea]
  set IO_OFFSET [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
  set inset [expr { $IO_OFFSET + $::env(IO_LENGTH) }]
  if { $row == "IO_NORTH" || $row == "IO_SOUTH" } {
    set length [microns [$die dx]]
  } else {
    set length [microns [$die dy]]
  }
  set span [expr { $length - 2 * $inset }]
  set count [llength $pads]
  set gap [expr { ($span - $count * $::env(IO_WIDTH)) / ($count + 1.0) }]
  if { $gap < 1 } {
    utl::error FLW 715 "$count pads do not fit on $row."
  }
  set index 0
  foreach pad $pads {
    set position [expr { int($inset + $gap + $index * ($::env(IO_WIDTH) + $gap)) }]
    place_pad -row $row -location $position $pad
    incr index
  }
}

# West: clk_core southernmost, then channels 1 and 0 from the south, with
# their clock between them, beside u_chan1 (south-west) and u_chan0
# (north-west). In the reverse order (runs up to chip-f4) all 22 fail nets
# of the side crossed over the length of the west core margin, which they
# filled, and global route of run chip-f4 ended with u_chan1's frame pad
# net routed inside the pad ring.
set west [pads_of [concat clk_core [bus fail1_data 10] fail1_frame]]
lappend west {*}[supply_pads west 0]
lappend west {*}[pads_of fmt_clk_w]
lappend west {*}[pads_of [concat [bus fail0_data 10] fail0_frame]]
lappend west {*}[supply_pads west 1]
place_side IO_WEST $west

# East: channels 3 and 2 from the south, with their clock between them
set east [pads_of [concat [bus fail3_data 10] fail3_frame]]
lappend east {*}[supply_pads east 0]
lappend east {*}[pads_of fmt_clk_e]
lappend east {*}[pads_of [concat [bus fail2_data 10] fail2_frame]]
lappend east {*}[supply_pads east 1]
place_side IO_EAST $east

# North: the spill port, its clock in the middle of the data
set north [supply_pads north 0]
lappend north {*}[pads_of [lrange [bus spill_data 16] 0 7]]
lappend north {*}[pads_of spill_clk]
lappend north {*}[pads_of [concat [lrange [bus spill_data 16] 8 15] spill_valid]]
lappend north {*}[supply_pads north 1]
place_side IO_NORTH $north

# South: ring, reset and test pins
set south [supply_pads south 0]
lappend south {*}[pads_of {rclk ring_rst_n ring_en ring_upd ring_in ring_out rst_n test_mode}]
lappend south {*}[pads_of [concat scan_en [bus scan_in 6] [bus scan_out 6]]]
lappend south {*}[supply_pads south 1]
place_side IO_SOUTH $south

# Corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Bond pads go on every pad, supplies included. The instances are passed as
# objects, since names from generate blocks carry escaped brackets.
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows
