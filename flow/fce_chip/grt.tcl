# Global routing (PRE_GLOBAL_ROUTE_TCL)
source $::env(LIB_DIR)/grt_layers.tcl
set block [ord::get_db_block]

# Antenna diodes behind the partitions
# The partitions' abstract has no antenna values, so a long top net from a
# partition's output can break the rule at the gates it drives while the
# router's own check passes. Each such gate gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fce_chan" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if { [$load isOutputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] isPad] } {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "chan_diode_$diodes"]
      [$diode findITerm A] connect $net
      lassign [$gate getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "Partition load diodes: $diodes"
global_connect
detailed_placement
check_placement
