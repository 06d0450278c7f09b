# The first lockup latch removed and its D net joined to what it drove,
# the next SCD or a buffer in front of it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match "scan_lockup_*" [$inst getName]] ||
       ![string match "sg13g2_dllrq_*" [[$inst getMaster] getName]] } {
    continue
  }
  set held [[$inst findITerm Q] getNet]
  set source [[$inst findITerm D] getNet]
  foreach iterm [$held getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $source
    }
  }
  puts "Removed [$inst getName]"
  odb::dbInst_destroy $inst
  break
}
