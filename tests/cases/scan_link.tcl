# u_chan0's scan_out wired straight to its pad, past the test_mode gate
set block [ord::get_db_block]
set chain [[[$block findInst u_chan0] findITerm scan_out] getNet]
foreach iterm [[[$block findBTerm {scan_out[0]}] getNet] getITerms] {
  if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
    set pin [[$iterm getInst] findITerm c2p]
    $pin disconnect
    $pin connect $chain
    puts "Connected [[$iterm getInst] getName] to [$chain getName]"
  }
}
