# After detailed routing (POST_DETAIL_ROUTE_TCL): repair on the routed top
# Detailed routing grows nets beyond what repair at global route saw: run
# chip-f2 signed off with 130 pins over slew (6.2 ns on a u_bank0 data
# wire behind a nand4 into 350 fF), 57 over capacitance (1,013 fF on the
# reset fanout), func setup -3.568 ns and recovery -1.707 ns at the slow
# corner; on run chip-f3's routing the same repair left setup at -0.883 ns
# from -2.904 ns and halved the slew misses. The routed database is
# extracted here, repaired against the extracted parasitics, legalized and
# routed again in the same session.
# The repair runs in the router's own session, since a new session cannot
# route on: the router refuses some of its own wires when it reads them
# back (DRT-1010, "non-orthogonal wire", 38 to 48 more nets at each attempt
# on run chip-f3's database, all at the off-grid pins of SRAMs, partitions
# and pads), and with those nets' wires taken out it started again from
# 236,000 violations.
# Hold is repaired here with a margin of 0.05 ns. With both corners in one
# session a divided clock keeps the slow latency up to its divider at the
# fast corner, and hold from clk_core into clk_d2 read -1.35 ns on run
# chip-f3 where sign-off reads +0.13 ns; the clock step's SDC lines
# (cts_post.tcl), which the flow carries into this session, leave those
# paths to sign-off.
set block [ord::get_db_block]

# Margins over the extracted figures
# Sign-off reads the same rule file with capacitance 1.12 times nominal at
# the slow corner; the margins cover that.
set ::eco_slew_margin 15
set ::eco_cap_margin 15
set ::eco_setup_margin 0.15
set ::eco_hold_margin 0.05

proc eco_extract { stem } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  read_spef $spef
}
proc eco_summary { label } {
  puts "ECO $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "ECO $label: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  # The partitions' clock pins, latest (slow) and earliest (fast) arrival
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "fce_chan" } {
      continue
    }
    foreach port {clk_core clk_d4} {
      set pin [get_pins [$inst getName]/$port]
      puts [format "ECO %s: %s/%s arrival %.3f ns late, %.3f ns early" $label [$inst getName] $port \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}

eco_extract 5_2_route_eco_in
eco_summary "before repair"
report_checks -path_delay max -format end -group_path_count 5

# Each cell's master and status before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# With congestion left, incremental global routing reran its overflow
# rounds without end: after the repair of run chip-f6 (1,000 cells legalized
# around locked neighbours, up to 313 um away) it had not ended after 80
# minutes. It goes on past overflow here, as the first global route does,
# and the detailed router decides.
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin -verbose
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::eco_hold_margin -verbose
eco_summary "after repair, with placement estimates for changed nets"

# Only new and resized cells move: every other cell is held while they are
# legalized, and placed again afterwards.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] } {
    continue
  }
  lassign [dict get $placed $name] master status
  if { $master eq [[$inst getMaster] getName] && $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The changed nets routed, then antennas as in the flow's own loop
detailed_route {*}$::all_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}

eco_extract 5_2_route_eco_out
eco_summary "after repair and routing"
report_checks -path_delay max -format end -group_path_count 5
# Pins still over their slew or capacitance limit, for the run's record
report_check_types -max_slew -max_capacitance -violators -digits 3
