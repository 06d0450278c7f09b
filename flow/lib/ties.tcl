# Shared tie cells
# Every flop without a reset has its RESET_B tied high, and the floorplan's
# tie repair gives each pin a tie cell of its own, about 2,900 in a
# partition. Once the cells are placed, ties of one kind within a 40 um
# square are merged so that one tie serves up to eight pins. Kept ties,
# such as the metal revision's, stay as they are.
set block [ord::get_db_block]
set square [expr { 40 * [$block getDbUnitsPerMicron] }]
set removed 0
foreach { kind output } {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $kind || [$inst isDoNotTouch] } {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups "[expr { $x / $square }] [expr { $y / $square }]" $inst
  }
  dict for { key ties } $groups {
    for { set first 0 } { $first < [llength $ties] } { incr first 8 } {
      set keeper [lindex $ties $first]
      set shared [[$keeper findITerm $output] getNet]
      foreach tie [lrange $ties [expr { $first + 1 }] [expr { $first + 7 }]] {
        set net [[$tie findITerm $output] getNet]
        foreach iterm [$net getITerms] {
          if { [$iterm getInst] != $tie } {
            $iterm disconnect
            $iterm connect $shared
          }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}
puts "Merged ties: $removed removed"
