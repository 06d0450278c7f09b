source $::env(LIB_DIR)/floorplan.tcl

# Bucket banks
# Bank 0 is mirrored in the south-west corner and bank 1 upright in the
# north-west corner, so both face their pins into the logic between them.
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]

set bank0 [find_instance $sram {bank[^0-9]*0([^0-9]|$)}]
place_instance $bank0 $left $bottom MX

set bank1 [find_instance $sram {bank[^0-9]*1([^0-9]|$)}]
set height [microns [[$bank1 getMaster] getHeight]]
place_instance $bank1 $left [expr { $top - $height }] R0
