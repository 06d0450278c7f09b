# Clock tree, before the tree builder (PRE_CTS_TCL)
# The tree builder puts SRAMs on a macro tree of their own, clocked apart from
# the registers. The banks' clock pins leave their nets here, and
# cts_leaves.tcl hangs them on a leaf of the register tree they came from.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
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

# Forwarded clock inverters
# A kept inverter whose output drives an output pad forwards a clock off
# chip. Left on its net, the tree builder takes it for a sink and removes
# it. It leaves the net too, and goes back next to the output registers
# that launch the data it is the reference for (cts_leaves.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] || ![string match sg13g2_inv_* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set drives_pad 0
  foreach load [$output getITerms] {
    if { [[[$load getInst] getMaster] getType] eq "PAD_OUTPUT" ||
         [string match sg13g2_IOPadOut* [[[$load getInst] getMaster] getName]] } {
      set drives_pad 1
    }
  }
  set input [$inst findITerm A]
  set pin [get_pins -quiet [$inst getName]/A]
  if { !$drives_pad || $pin eq "" || [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] A [[$input getNet] getName] \
    [get_name [lindex [get_property $pin clocks] 0]] outputs]
  $inst setDoNotTouch 0
  $input disconnect
  $inst setDoNotTouch 1
  puts "Disconnected [$inst getName]/A, which forwards a clock, for the tree builder."
}

# Kit clock cells
# The tree builder disconnects the inputs of the cells that it takes as
# sinks, such as the forwarded clocks' inverters, and stops on a dont_touch
# cell. The mark comes off for the tree and goes back after it
# (cts_leaves.tcl).
set ::kept_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend ::kept_clock_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
puts "Released [llength $::kept_clock_cells] kept cells for the tree builder."
