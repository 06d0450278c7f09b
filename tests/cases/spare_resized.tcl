# One spare NAND2 sized up, as a repair would
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "$::env(SPARE_PREFIX)_*" [$inst getName]] &&
       [[$inst getMaster] getName] eq "sg13g2_nand2_1" } {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
    $inst setDoNotTouch 1
    puts "Resized [$inst getName]"
    break
  }
}
