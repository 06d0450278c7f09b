# Kit clock cells behind the wrappers
# Clock buffers, inverters, muxes and delay cells come from the clk_*
# wrappers and carry the generated clocks, so buffer removal and sizing must
# leave them alone. Clock gates stay free, since a dont_touch gate would stop
# buffering of scan_en, and so do the pads, whose wrappers name their cells
# alike.
# The metal revision's tie cells are kept the same way, so that neither
# the tie repair nor the tie merge replaces them.
# global_connect skips dont_touch cells, so their supply pins are joined to
# VDD and VSS here, before the mark is set.
set block [ord::get_db_block]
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

set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set revision [expr { [string match "*metal_rev*" [$inst getName]] && [string match "sg13g2_tie*" $master] }]
  if { !$revision && (![string match "*u_cell" [$inst getName]] || $master == "sg13g2_slgcp_1" ||
                      [string match "sg13g2_IOPad*" $master]) } {
    continue
  }
  dict for { pin net } $supplies {
    [$inst findITerm $pin] connect $net
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "Kept $kept kit clock and revision cells"
