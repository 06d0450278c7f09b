# Global routing (PRE_GLOBAL_ROUTE_TCL)
source $::env(LIB_DIR)/grt_layers.tcl

# TopMetal1 over the partitions
# The south partitions' buses run north over the inner edges of the north
# partitions on TopMetal1. With TopMetal1 as the top routing layer, or with
# TopMetal2 in range but its layer adjustment at 1.0, the global router
# left TopMetal1 over the partitions unused (run chip-f1: 2% used, 37,000
# overflows on the blocked Metal2 and Metal4; probes of run chip-x1).
# TopMetal2 therefore enters the router's range, and a region adjustment
# over the whole die then takes all of its tracks, so that no signal is
# guided onto it: the top's signals stay on Metal2 to TopMetal1, and
# detailed routing stops at MAX_ROUTING_LAYER. TopMetal1 keeps every
# track the straps leave, and Metal2 more than the partition's share: with
# Metal2 at 0.65 the placed top still overflowed after 30 rounds, at 0.4 it
# converged in 20 (probes of run chip-x1).
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal2
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_region_adjustment \
  [list [expr { [$die xMin] / $units }] [expr { [$die yMin] / $units }] \
    [expr { [$die xMax] / $units }] [expr { [$die yMax] / $units }]] \
  -layer TopMetal2 -adjustment 1.0

# Clock nets without non-default rules
# The tree builder gives its root nets a non-default rule. In run chip-f7
# the incremental global route during setup repair stopped on one of them
# (GRT-0183, heap underflow in 3D maze routing on clk_d4_tree), as the
# sign-off's closing notes report for such rules; the rules come off.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets nets."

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
