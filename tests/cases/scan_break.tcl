# One SCD in the middle of a chain left open
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" && [incr count] == 100 } {
    [$inst findITerm SCD] disconnect
    puts "Opened the SCD of [$inst getName]"
    break
  }
}
