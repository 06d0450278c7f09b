# Flow checks on a placed block, run through ORFS's 'run' target
# CHECK_ODB names the database in RESULTS_DIR, CHECK_SDC the constraints of
# one mode and CHECK_REPORT the result file. CHECK_CASE optionally names a
# script that spoils the loaded design, to show that a check fails.

set failed 0
set report [open $::env(CHECK_REPORT) w]

proc result { name passed detail } {
  global failed report
  set verdict [expr { $passed ? "PASS" : "FAIL" }]
  if { !$passed } {
    incr failed
  }
  puts $report [format "%-4s %-14s %s" $verdict $name $detail]
  puts [format "%-4s %-14s %s" $verdict $name $detail]
  flush $report
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
if { [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != "" } {
  puts "Bad input: [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Constraints
source [file join [file dirname [info script]] strict_sdc.tcl]
set sdc_error [catch { read_sdc $::env(CHECK_SDC) } message]
result sdc [expr { !$sdc_error }] [expr { $sdc_error ? $message : [file tail $::env(CHECK_SDC)] }]

# Unconstrained endpoints
# check_setup misses an output without a budget, so the ends of the
# unconstrained path group are read as well. OpenSTA puts the clock pins
# behind the clock gates there, as ends of the gates' enable paths. They
# are left to the gating checks, and every other end fails.
if { $sdc_error } {
  result constrained 0 "not run: the constraints did not read"
} else {
  set setup_file $::env(CHECK_REPORT).setup
  set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks > $setup_file]
  set handle [open $setup_file]
  set summary [lsearch -all -inline -regexp [split [read $handle] "\n"] {^Warning|^Error}]
  close $handle

  set ends_file $::env(CHECK_REPORT).unconstrained
  report_checks -unconstrained -path_group unconstrained -format end \
    -group_path_count 1000000 -endpoint_path_count 1 > $ends_file
  set handle [open $ends_file]
  set loose {}
  foreach line [split [read $handle] "\n"] {
    if { ![regexp {^(\S+) \((\S+)\)\s+INF} $line -> end cell] } {
      continue
    }
    if { $cell ni {input output} } {
      # Bond pads have no timing view and end nothing.
      if { [llength [get_lib_cells -quiet */$cell]] == 0 } {
        continue
      }
      # Nor do clock pins, or the unused outputs of a macro.
      set lib_pin [lindex [get_lib_pins -quiet */$cell/[file tail $end]] 0]
      if { $lib_pin != "" && ([get_property $lib_pin is_clock] ||
                              [get_property $lib_pin direction] == "output") } {
        continue
      }
    }
    lappend loose $end
  }
  close $handle
  if { [llength $loose] } {
    lappend summary "[llength $loose] unconstrained ends, first [lrange $loose 0 2]"
  }
  result constrained [expr { $clean == 1 && [llength $summary] == 0 }] \
    [expr { [llength $summary] ? [join $summary "; "] : "check_setup clean, no unconstrained end" }]
}

# Macros: placed, fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend problems "$name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name leaves the core"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result macros [expr { [llength $macros] > 0 && [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join $problems "; "] : "[llength $macros] macros legal" }]

# Standard cells, once legalized
if { [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) } {
  set legal [expr { ![catch { check_placement -verbose } message] }]
  result placement $legal [expr { $legal ? "check_placement clean" : $message }]
}

# Supplies
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr { [llength $loose] == 0 }] \
  [expr { [llength $loose] ? "[llength $loose] unconnected, first [lrange $loose 0 4]" : "all connected" }]
# Before legalization only fixed instances are held to the grid.
set legal_only [expr { [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) ? {} : {-floorplanning} }]
foreach net {VDD VSS} {
  # A chip is fed through its pads and has no supply pins of its own.
  set terminals [expr { [$block findBTerm $net] == "NULL" ? {-dont_require_terminals} : {} }]
  set grid_error [catch {
    check_power_grid -net $net {*}$legal_only {*}$terminals -error_file $::env(CHECK_REPORT).$net
  } message]
  result grid_$net [expr { !$grid_error }] [expr { $grid_error ? $message : "check_power_grid clean" }]
}

puts $report "$failed failed"
close $report
if { $failed > 0 } {
  exit 1
}
