# Bucket bank 0 upright and 10 um above its corner, as a floorplan script
# with the wrong orientation would leave it
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {bank[^0-9]*0([^0-9]|$)} [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x [expr { $y + 10000 }]
    $inst setPlacementStatus FIRM
  }
}
