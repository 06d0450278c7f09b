# An ordinary flop left out of its chain and given a spare's name, which
# must not exempt it from the chain
source [file join [file dirname [info script]] scan_skip.tcl]
$inst rename "$::env(SPARE_PREFIX)_99_99"
puts "Renamed it [$inst getName]"
