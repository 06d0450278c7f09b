# Placed cells of a final database by origin, for the size estimate
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]

# Origin by master and by the name that the step gave the cell
proc origin { inst } {
  set master [[$inst getMaster] getName]
  # Steps inside a module name their cells below its path
  set name [lindex [split [$inst getName] /] end]
  if { [[$inst getMaster] isBlock] || [string match RM_IHPSG13_* $master] } {
    return macro
  }
  if { [string match sg13g2_IOPad* $master] || [[$inst getMaster] isPad] } {
    return pad
  }
  if { [string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master] } {
    return filler
  }
  if { [string match sg13g2_antennanp $master] || [string match ANTENNA* $name] } {
    return antenna
  }
  if { [string match TAP_* $name] || [string match PHY_* $name] || [string match *tap* $master] } {
    return tap
  }
  if { [regexp {^(clkbuf|clkload|clk_|cts_|delaybuf)} $name] || [string match *_top_delay_* $name]
       || [string match *_repeater_* $name] || [string match *_partitions_* $name] } {
    return clock
  }
  if { [regexp {^(hold|scan_in_delay|hold_report)} $name] } {
    return hold
  }
  if { [regexp {^(rebuffer|split|wire|input|output|max_cap|max_length|eco_|place|clone|gate_clone|load_slew|fanout|buffer|resize|.*_drive$)} $name] } {
    return repair
  }
  if { [string match sg13g2_tie* $master] } {
    return tie
  }
  return synthesis
}

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [origin $inst]
}
set placed 0
foreach kind {synthesis tie clock hold repair antenna tap} {
  if { [dict exists $counts $kind] } {
    incr placed [dict get $counts $kind]
  }
}
set file [open $::env(CELLS_REPORT) w]
foreach kind {synthesis tie clock hold repair antenna tap filler macro pad} {
  set value [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }]
  puts $file [format "%-10s %7d" $kind $value]
}
puts $file [format "%-10s %7d" placed $placed]
close $file
puts "placed cells done"
