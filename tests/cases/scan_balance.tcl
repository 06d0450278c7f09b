# The last 2% of the flops on the chip's first top chain moved to the end
# of the second
set block [ord::get_db_block]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A chain's end pin: the port in a partition, at the chip the data input
# of the test_mode gate in front of the pad, or the pad's c2p without one
proc chain_end { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
      set pin [[$iterm getInst] findITerm c2p]
      set driver [scan_driver [$pin getNet]]
      if { $driver != "" && [string match "sg13g2_and2*" [[[$driver getInst] getMaster] getName]] } {
        return [[$driver getInst] findITerm A]
      }
      return $pin
    }
  }
  return $bterm
}

# Count the chain's flops back from its output, through buffers and latches
set first_end [chain_end {scan_out[4]}]
set second_end [chain_end {scan_out[5]}]
set flops {}
set net [$first_end getNet]
while { [scan_driver $net] != "" } {
  set inst [[scan_driver $net] getInst]
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" } {
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
  } elseif { [$master findMTerm D] != "NULL" } {
    set net [[$inst findITerm D] getNet]
  } elseif { [$master findMTerm A] != "NULL" } {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
set moved [expr { [llength $flops] / 50 }]
set head [lindex $flops [expr { $moved - 1 }]]

# The segment from head to the first chain's end goes behind the second's
set before [[$head findITerm SCD] getNet]
set first_tail [$first_end getNet]
set second_tail [$second_end getNet]
[$head findITerm SCD] disconnect
[$head findITerm SCD] connect $second_tail
$second_end disconnect
$second_end connect $first_tail
$first_end disconnect
$first_end connect $before
puts "Moved $moved of [llength $flops] flops from scan_in\[4\] to scan_in\[5\]"
