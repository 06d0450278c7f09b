# Bucket bank 1 moved down onto bank 0, as a wrong corner in the floorplan
# script would leave it
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {bank[^0-9]*1([^0-9]|$)} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 50000
    $inst setPlacementStatus FIRM
  }
}
