# The SRAMs' VDDARRAY! pins left open, as a grid script without their
# global connection would leave them
set block [ord::get_db_block]
foreach rule [$block getGlobalConnects] {
  if { [string match "*VDDARRAY*" [$rule getPinPattern]] } {
    odb::dbGlobalConnect_destroy $rule
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    [$inst findITerm VDDARRAY!] disconnect
  }
}
