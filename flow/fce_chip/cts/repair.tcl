# Timing repair after the tree (the last step of POST_CTS_TCL)
# Reads the balanced tree; adds delay cells on the spill clear and the scan
# inputs, strengthens the reset trees, and runs the flow's repairs.

# Spill clear delay
# spill_clear_q sits in the reset generator on the top's clk_core tree and
# clears the spill unit's clk_d2 registers. Removal is timed here at the
# slow corner alone, where the divided clocks' latency is that corner's own
# (at the fast corner this session gives clk_d2 the slow latency up to its
# divider). Should it keep less than 1.2 ns, delay cells go between the
# register and its loads: a dlygate4sd3_1 adds about 0.57 ns slow and 0.22
# ns fast, and a cell goes in only while recovery keeps 2 ns. The repair
# after routing times both modes at each corner with sign-off's
# constraints, and delays any pin left under its margin.
set clear_inst ""
foreach inst [$block getInsts] {
  # The register, not the tie cell that holds its reset pin
  if { [string match {u_rstgen.spill_clear_q*} [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
    set clear_inst $inst
  }
}
if { $clear_inst eq "" } {
  utl::error FLW 748 "No register u_rstgen.spill_clear_q in the database."
}
set ::spill_clear_clk [get_pins [$clear_inst getName]/CLK]
proc spill_clear_slack { delay } {
  set paths [find_timing_paths -from $::spill_clear_clk -to [get_clocks clk_d2] -path_delay $delay \
    -corner slow -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 749 "No $delay path from spill_clear_q into clk_d2 at the slow corner."
  }
  return [get_property [lindex $paths 0] slack]
}
set clear_loads {}
foreach iterm [[[$clear_inst findITerm Q] getNet] getITerms] {
  # Functional loads only, not the scan data pin that follows it in a chain
  if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD" } {
    lappend clear_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
if { [llength $clear_loads] == 0 } {
  utl::error FLW 750 "spill_clear_q drives nothing."
}
set clear_location [um_location {*}[$clear_inst getLocation]]
set removal [spill_clear_slack min]
set recovery [spill_clear_slack max]
puts [format "Spill clear: removal %.3f ns, recovery %.3f ns (slow), loads %s." $removal $recovery $clear_loads]
set count 0
while { $removal < 1.2 && $count < 10 } {
  if { $recovery < 2.0 } {
    puts [format "Spill clear: stopped at %d cells, recovery %.3f ns." $count $recovery]
    break
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $clear_loads] \
    -location $clear_location -buffer_name spill_clear_delay_$count -net_name spill_clear_delay_net_$count
  estimate_parasitics -placement
  set removal [spill_clear_slack min]
  set recovery [spill_clear_slack max]
  incr count
}
puts [format "Spill clear: %d delay cells, removal %.3f ns, recovery %.3f ns (slow)." $count $removal $recovery]
foreach clock {clk_core clk_d2 clk_d4 rclk} {
  puts [format "%s mean latency %.3f ns" $clock [mean_latency $clock]]
}
puts [format "Top's registers: clk_core %.3f ns, clk_d2 %.3f ns." [top_latency clk_core] [top_latency clk_d2]]

source $::env(LIB_DIR)/scan_free.tcl

# Scan inputs
# scan_in may change at the tester's clock edge (0 ns minimum), while the
# first flop of each chain sees that edge after the whole insertion delay,
# more than 5 ns inside a partition. The flow's hold repair stopped with
# 2.5 ns left on these lines (run chip-f1), so each gets a chain of delay
# cells here until its worst hold slack clears the margin.
source $::env(LIB_DIR)/scan_ports.tcl
# The flow's session holds both corners, and at the fast one a divided
# clock keeps the slow latency up to its divider, so hold at a clk_d4 chain
# head reads too short here (closing notes of the sign-off's help). Run
# chip-x1 strung 16 cells and broke func setup at the partitions' scan_in
# by 1.4 ns; a cell now goes in only while setup keeps 1 ns.
proc input_slack { net property } {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set slack [get_property $pin $property]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc input_hold_slack { net } {
  return [input_slack $net slack_min]
}
foreach port [get_ports scan_in*] {
  set net [scan_core_net [get_name $port] input]
  set slack [input_hold_slack $net]
  set cells 0
  while { $slack < $::env(HOLD_SLACK_MARGIN) && $cells < 16 && [input_slack $net slack_max] > 1.0 } {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] \
      -buffer_name scan_in_delay -net_name scan_in_delay_net
    estimate_parasitics -placement
    set slack [input_hold_slack $net]
    incr cells
  }
  puts [format "%s: %d delay cells, hold slack %.3f ns" [get_name $port] $cells $slack]
}

# Forwarded clocks
# With both corners in one session a forwarded clock's latency mixes them,
# and the spill outputs read 4 ns short against a fast-corner strobe. The
# fail and spill pins are judged one corner at a time by sign-off and by
# the flat timing, and left out of the flow's repairs.
set_false_path -to [get_ports {spill_data* spill_valid}]
set_false_path -from [get_ports {fail*}]
# Hold into the divided clocks
# For the same reason, at the fast corner clk_d2 and clk_d4 arrive here
# with the slow corner's latency up to their dividers, 1.5 ns late: on run
# chip-f5's tree, hold from clk_core into clk_d2 read -1.499 ns at
# u_spill.read_ptr[0] with both corners loaded and +0.26 ns or more with the
# fast corner alone, and clk_core into clk_d4 -0.354 ns against none under
# 0.15 ns. Hold repair here and at global route chased these for the whole
# step (1,600 rounds at the tree, over 50 minutes at global route in run
# chip-f5). Hold on these paths is left to sign-off and the flat timing,
# which load one corner at a time; this SDC line stays in the flow's
# sessions (4_cts.sdc onward) and is not in func.sdc.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_d2 clk_d4}]
# Reset fanout trees
# Design repair at placement spreads each synchronized reset over a chain
# of its weakest buffers: in run chip-f9 the clk_core reset passed eight
# buf_1 and buf_2 levels on its way to the spill unit (5.7 ns of the 6.4
# ns from the synchronizer), and sign-off read recovery at -0.281 ns there.
# Every buffer between a synchronizer and the reset pins it feeds takes at
# least the drive of a buf_4, so that each level is a short stage, as in
# a clock tree.
set reset_buffers [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" || [$reset getNet] eq "NULL" } {
    continue
  }
  set net [$reset getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set buffer [$driver getInst]
    if { ![regexp {^sg13g2_buf_[0-9]+$} [[$buffer getMaster] getName]] || [$buffer isDoNotTouch] } {
      break
    }
    dict set reset_buffers [$buffer getName] $buffer
    set net [[$buffer findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
  }
}
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
dict for { name buffer } $reset_buffers {
  if { [lsearch {sg13g2_buf_1 sg13g2_buf_2} [[$buffer getMaster] getName]] >= 0 } {
    $buffer swapMaster $strong
    incr resized
  }
}
puts "Reset trees: [dict size $reset_buffers] buffers, $resized raised to buf_4."
estimate_parasitics -placement

# Registered outputs
# An output pad's delay follows the slew at its c2p pin (its slow table
# gives 0.21 ns more at 0.53 ns than at 0.07 ns into 5 pF, and run chip-i4's
# sign-off read 0.29 ns), and its c2p takes 37 fF. In
# run chip-i4 the spill data registers (sdfrbpq_1) drove that pin over
# their wire with 0.53 ns of slew and spill_data[4] missed its output
# budget by 0.014 ns, while spill_clk, driven by an inv_4, reached its pad
# with 0.07 ns. Every output pad whose c2p a register drives gets a buf_8
# beside the pin, so that the register drives only the wire to it and the
# pad sees a sharp edge, as the forwarded clock's pad does. It goes in
# here, after the tree, since the forwarding inverters' leaves are picked
# against the registers that drive pads (cts_leaves.tcl), and the repairs
# below legalize it. The flow's repairs leave the spill outputs to
# sign-off (the false paths above), so none of them would do it.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set registered 0
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_IOPadOut*" [[$inst getMaster] getName]] } {
    continue
  }
  set c2p [$inst findITerm c2p]
  set net [$c2p getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sequential 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      set sequential 1
    }
  }
  if { !$sequential } {
    continue
  }
  set pin [$c2p getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 5 * $units), [$core xMax] - 5 * $units) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 5 * $units), [$core yMax] - 5 * $units) }]
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster sg13g2_buf_8] ${name}_c2p_drive]
  set driven [odb::dbNet_create $block ${name}_c2p_driven]
  [$buffer findITerm A] connect $net
  $c2p disconnect
  $c2p connect $driven
  [$buffer findITerm X] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr registered
}
if { $registered == 0 } {
  utl::error FLW 790 "No output pad driven by a register found."
}
puts "Registered output pads given a buf_8 beside c2p: $registered"

estimate_parasitics -placement

# The worst setup paths ahead of repair, for the run's record
report_checks -path_delay max -format end -group_path_count 8
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
