# One spare flop with its clock pin left open
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "$::env(SPARE_PREFIX)_*" [$inst getName]] && [[$inst getMaster] isSequential] } {
    [$inst findITerm CLK] disconnect
    puts "Unclocked [$inst getName]"
    break
  }
}
