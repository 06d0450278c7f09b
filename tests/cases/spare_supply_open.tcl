# One spare gate whose supply pin was never joined, as global_connect
# leaves a dont_touch cell
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "$::env(SPARE_PREFIX)_*" [$inst getName]] &&
       [[$inst getMaster] getName] eq "sg13g2_xor2_1" } {
    $inst setDoNotTouch 0
    [$inst findITerm VDD] disconnect
    $inst setDoNotTouch 1
    puts "Opened [$inst getName]/VDD"
    break
  }
}
