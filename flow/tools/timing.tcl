# Timing summary of a placed block at the slow corner
# TIMING_ODB names the database in RESULTS_DIR and TIMING_SDC the constraints
# of one mode. Parasitics are the placement estimate.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

set report_file $::env(TIMING_REPORT)
set handle [open $report_file w]

# Cells and utilization
set block [ord::get_db_block]
set counts [dict create cells 0 buffers 0 ties 0 flops 0 macros 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
  } elseif { [$master getType] != "CORE" } {
    continue
  } else {
    dict incr counts cells
    if { [regexp {^sg13g2_buf_\d+$} $name] } { dict incr counts buffers }
    if { [regexp {^sg13g2_tie(hi|lo)$} $name] } { dict incr counts ties }
    if { [regexp {^sg13g2_s?df} $name] } { dict incr counts flops }
  }
  set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
}
set core [$block getCoreArea]
puts $handle [format "cells %d, buffers %d, ties %d, flip-flops %d, macros %d, utilization %.1f%%\n" \
  [dict get $counts cells] [dict get $counts buffers] [dict get $counts ties] [dict get $counts flops] \
  [dict get $counts macros] [expr { 100 * $area / ([$core dx] * double([$core dy])) }]]

# Worst setup and hold slack of each clock
puts $handle [format "%-12s %10s %10s %8s" clock "setup ns" "hold ns" "failing"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -sort_by_slack -path_delay max -group_path_count 1 -to [get_clocks $name] -corner slow]
  set setup_slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-" }]
  set paths [find_timing_paths -sort_by_slack -path_delay min -group_path_count 1 -to [get_clocks $name] -corner fast]
  set hold_slack [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-" }]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -to [get_clocks $name] -corner slow -slack_max 0]]
  puts $handle [format "%-12s %10s %10s %8d" $name $setup_slack $hold_slack $failing]
}
puts $handle ""

# Longest paths with their start, end and depth
set paths [lrange [find_timing_paths -sort_by_slack -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow] 0 19]
puts $handle [format "%8s %6s %-50s %s" slack depth startpoint endpoint]
foreach path $paths {
  # Cell outputs after the launching register or port
  set depth -1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" } {
      incr depth
    }
  }
  puts $handle [format "%8.3f %6d %-50s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_file.paths
puts [read [set handle [open $report_file]]]
close $handle
