# The first lockup latch's RESET_B left open
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "sg13g2_dllrq_*" [[$inst getMaster] getName]] } {
    [$inst findITerm RESET_B] disconnect
    puts "Opened RESET_B of [$inst getName]"
    break
  }
}
