# Core-side net of a scan port
# In a partition it is the port's own net. At the chip a pad stands between
# the pin and the core, so the net is the one on the pad's core pin (p2c for
# an input, c2p for an output), made if synthesis left the pin open.
proc scan_core_net { port direction } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 730 "No port $port."
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
      continue
    }
    set core_pin [$inst findITerm [expr { $direction eq "input" ? "p2c" : "c2p" }]]
    set core_net [$core_pin getNet]
    if { $core_net == "NULL" } {
      set core_net [odb::dbNet_create $block "[$inst getName]_core"]
      $core_pin connect $core_net
    }
    return $core_net
  }
  return $net
}
