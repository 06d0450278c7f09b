# Scan flip-flops
# scan_replace must run before the power grid is built, where it crashes on
# this kit.
scan_replace

source $::env(LIB_DIR)/scan_ports.tcl

# Until the chains are stitched after global placement (scan_stitch.tcl),
# each scan flop's SCE is on the scan enable and its SCD takes its own Q.
# Every pin is then loaded and timed much as in a chain, and no scan pin is
# left as an unconstrained endpoint.
set block [ord::get_db_block]
set enable [scan_core_net scan_en input]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master findMTerm SCD] == "NULL" } {
    continue
  }
  set select [$inst findITerm SCE]
  if { [$select getNet] == "NULL" } {
    $select connect $enable
  }
  set data [$inst findITerm SCD]
  if { [$data getNet] == "NULL" } {
    $data connect [[$inst findITerm Q] getNet]
  }
  incr count
}
puts "Scan flops: $count"
