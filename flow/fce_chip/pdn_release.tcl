# Remove the TopMetal1 blockages that kept the top's stripes off the
# partitions (see pdn.tcl)
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fce_chan" } {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "TopMetal1" &&
       [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $partitions } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Released TopMetal1 over $removed partitions"
