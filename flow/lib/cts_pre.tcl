# Clock tree, before the tree builder (PRE_CTS_TCL)
# The tree builder puts SRAMs on a macro tree of their own, clocked apart from
# the registers. The banks' clock pins leave their nets here, and
# cts_post.tcl hangs them on a leaf of the register tree they came from.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm [get_name $pin]]
  set net [$iterm getNet]
  lappend ::sram_clock_pins \
    [list [$inst getName] [get_name $pin] [$net getName] [get_name [get_property $pin clocks]]]
  puts "Disconnected [get_full_name $pin] from [$net getName] for the tree builder."
  $iterm disconnect
}
if { [llength $::sram_clock_pins] == 0 } {
  utl::error FLW 710 "No SRAM clock pin found on a clock."
}
