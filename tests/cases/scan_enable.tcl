# One scan flop's SCE moved to test_mode, on the pad's core side at the chip
set block [ord::get_db_block]
set mode [[$block findBTerm test_mode] getNet]
foreach iterm [$mode getITerms] {
  if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
    set mode [[[$iterm getInst] findITerm p2c] getNet]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCE] != "NULL" && [[$inst getMaster] findMTerm SCD] != "NULL" } {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $mode
    puts "Moved SCE of [$inst getName] to [$mode getName]"
    break
  }
}
