# One spare input taken off its tie
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "$::env(SPARE_PREFIX)_*" [$inst getName]] &&
       [[$inst getMaster] getName] eq "sg13g2_mux2_1" } {
    set iterm [$inst findITerm S]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "Opened [$inst getName]/S"
    break
  }
}
