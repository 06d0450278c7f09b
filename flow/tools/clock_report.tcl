# Clock insertion delay and skew of a block with its tree built
# CLOCK_ODB names the database in RESULTS_DIR and CLOCK_SDC the constraints,
# and PRE_GLOBAL_ROUTE_TCL the routing layers for a routed stage; run with
# the slow corner alone (CORNERS=slow). Latencies count from the
# clock port, at the register and SRAM clock pins, clocks propagated.
# Every section must produce numbers, or the run fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# A routed stage is routed again here: parasitics from route.guide alone
# read a fraction of the wire (0.004 pF for 0.077 on one SRAM input).
if { [string match 5_* $::env(CLOCK_ODB)] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set handle [open $::env(CLOCK_REPORT) w]
proc line { text } {
  puts $::handle $text
  puts $text
}
line "Clocks of $::env(CLOCK_ODB), corners $::env(CORNERS), propagated, from the clock port"

# Insertion delay and skew within each clock
line [format "\n%-10s %6s %6s %8s %8s %8s %8s  %s" clock pins srams "min ns" "mean ns" "max ns" \
  "skew ns" "latest pin"]
set arrival [dict create]
set clock_pin_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock_pins -clock $clock]
  if { [llength $pins] == 0 } {
    error "clock $name reaches no register"
  }
  set srams 0
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if { ![string is double -strict $value] } {
      error "no arrival at [get_full_name $pin]"
    }
    set inst [get_cells -of_objects $pin]
    if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      incr srams
    }
    dict set arrival [get_full_name $pin] $value
    dict set clock_pin_of [get_full_name $inst] [get_full_name $pin]
    lappend values [list $value [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + [lindex $value 0] }]
  }
  set low [lindex $values 0 0]
  set high [lindex $values end 0]
  line [format "%-10s %6d %6d %8.3f %8.3f %8.3f %8.3f  %s" $name [llength $pins] $srams $low \
    [expr { $sum / [llength $values] }] $high [expr { $high - $low }] [lindex $values end 1]]
}

# SRAM clock pins against their clock's registers
line ""
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    line [format "SRAM %-30s %8.3f ns" [get_full_name $pin] [dict get $arrival [get_full_name $pin]]]
  }
}

# Skew between clk_core and clk_d4 where data crosses
# Positive: the capturing register is clocked later than the launching one.
line [format "\n%-22s %6s %8s %8s %8s  %s" crossing pairs "min ns" "max ns" "|max| ns" "worst pair"]
set crossings 0
foreach {from to} {clk_core clk_d4 clk_d4 clk_core} {
  set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
  set pairs [dict create]
  foreach path $paths {
    set launch_inst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set capture_inst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if { ![dict exists $clock_pin_of $launch_inst] || ![dict exists $clock_pin_of $capture_inst] } {
      continue
    }
    set launch [dict get $clock_pin_of $launch_inst]
    set capture [dict get $clock_pin_of $capture_inst]
    dict set pairs "$launch $capture" \
      [expr { [dict get $arrival $capture] - [dict get $arrival $launch] }]
  }
  if { [dict size $pairs] == 0 } {
    line [format "%-22s %6d" "$from to $to" 0]
    continue
  }
  incr crossings [dict size $pairs]
  set skews [lsort -real -stride 2 -index 1 $pairs]
  set low [lindex $skews 1]
  set high [lindex $skews end]
  set worst [expr { abs($low) > abs($high) ? [lindex $skews 0] : [lindex $skews end-1] }]
  line [format "%-22s %6d %8.3f %8.3f %8.3f  %s" "$from to $to" [dict size $pairs] $low $high \
    [expr { max(abs($low), abs($high)) }] $worst]
}
if { $crossings == 0 } {
  error "no register pair crosses between clk_core and clk_d4"
}
close $handle
