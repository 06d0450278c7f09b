# Bit 0's high tie lost, as the tie repair would replace it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "*g_metal_rev*0*u_high" [$inst getName]] } {
    puts "Removed [$inst getName]"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    break
  }
}
