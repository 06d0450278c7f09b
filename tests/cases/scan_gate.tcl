# The test_mode gate in front of scan_out[4] bypassed, the chain's end
# wired straight to the pad
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm {scan_out[4]}] getNet] getITerms] {
  if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
    set pin [[$iterm getInst] findITerm c2p]
    foreach driver [[$pin getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        set chain [[[$driver getInst] findITerm A] getNet]
        puts "Bypassed [[$driver getInst] getName]"
      }
    }
    $pin disconnect
    $pin connect $chain
  }
}
