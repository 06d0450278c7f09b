# One spare input taken off its tie
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "$::env(SPARE_PREFIX)_*" [$inst getName]] &&
       [[$inst getMaster] getName] eq "sg13g2_mux2_1" } {
    [$inst findITerm S] disconnect
    puts "Opened [$inst getName]/S"
    break
  }
}
