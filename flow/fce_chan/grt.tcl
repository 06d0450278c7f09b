# Global routing (PRE_GLOBAL_ROUTE_TCL)
source $::env(LIB_DIR)/grt_layers.tcl
set block [ord::get_db_block]

# Antenna diodes on the partition's inputs
# The partition's abstract carries no antenna values, so the top's router
# cannot see the gate area behind an input pin. A diode beside each input
# pin protects those gates whatever the top routes to the pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set box [$bterm getBBox]
  set name [regsub -all {[][]} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master port_diode_$name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "Port diodes: $diodes"
global_connect
detailed_placement
check_placement
