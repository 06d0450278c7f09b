# The west fail pads of channels 0 and 1 in each other's places, as the
# pad order of runs up to chip-f4 left them: channel 0's pads beside the
# south-west partition
set block [ord::get_db_block]
proc case_pad { block name } {
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }
  error "no pad for $name"
}
set names {fail0_frame:fail1_frame}
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend names "fail0_data\[$bit\]:fail1_data\[$bit\]"
}
foreach pair $names {
  lassign [split $pair :] first second
  set a [case_pad $block $first]
  set b [case_pad $block $second]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  foreach inst [list $a $b] {
    $inst setPlacementStatus PLACED
  }
  $a setLocation $bx $by
  $b setLocation $ax $ay
  foreach inst [list $a $b] {
    $inst setPlacementStatus FIRM
  }
}
