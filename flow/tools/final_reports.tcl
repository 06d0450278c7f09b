# Final timing of one level in one mode and corner (final_reports.py)

set failures 0

proc fail { what detail } {
  incr ::failures
  puts "FAIL $what: $detail"
}

# A missing or broken input ends the session, as nothing after it can be
# believed.
proc stop { what detail } {
  fail $what $detail
  puts "stopped with $::failures failures"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop input "$name is not set"
  }
  return $::env($name)
}

proc readable { what path } {
  if { ![file isfile $path] || ![file readable $path] } {
    stop input "$what $path does not exist"
  }
  return $path
}

set level [setting REPORT_LEVEL]
set mode [setting REPORT_MODE]
set corner [setting REPORT_CORNER]
set odb [readable database [setting REPORT_ODB]]
set spef [readable parasitics [setting REPORT_SPEF]]
set sdc [readable constraints [setting REPORT_SDC]]
set out [setting REPORT_DIR]
set port_groups [setting REPORT_PORTS]
file mkdir $out

# Liberty of the corner
source [file join [file dirname [info script]] corner_views.tcl]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
if { ![dict exists $::corner_views $corner] } {
  stop input "corner $corner is not slow, typ or fast"
}
set libraries [corner_libraries $kit $corner]
# The top also reads the partition's timing view of this corner.
if { [info exists ::env(REPORT_EXTRA_LIBS)] } {
  foreach library $::env(REPORT_EXTRA_LIBS) {
    lappend libraries [readable Liberty $library]
  }
}
foreach library $libraries {
  if { [catch { read_liberty $library } message] } {
    stop liberty "$library: $message"
  }
}

# Database
if { [catch { read_db $odb } message] } {
  stop database "$odb: $message"
}

# Masters without a timing view
# Fillers, taps, antenna diodes, pad spacers and bond pads carry no timing.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW PAD_SPACER COVER
              COVER_BUMP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
              ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  dict incr masters "[$master getName] [$master getType]"
}
set untimed {}
set physical_count 0
dict for {key count} $masters {
  lassign $key name type
  if { [llength [get_lib_cells -quiet */$name]] } {
    continue
  }
  if { $type in $physical } {
    incr physical_count $count
  } else {
    lappend untimed "$name ($count, $type)"
  }
}
if { [llength $untimed] } {
  stop liberty "[llength $untimed] masters without a timing view at $corner: [lrange $untimed 0 4]"
}

# Parasitics
# A warning while reading means that a net went unannotated.
sta::redirect_string_begin
set error [catch { read_spef $spef } message]
set messages [sta::redirect_string_end]
if { $error || $message != 1 } {
  stop parasitics "$spef did not read: $message [string trim [lindex [split [string trim $messages] "\n"] 0]]"
}
set warnings [regexp -all -inline -line {^.*Warning.*$} $messages]
if { [llength $warnings] } {
  stop parasitics "[llength $warnings] warnings reading $spef, first [string trim [lindex $warnings 0]]"
}

# Drivers without parasitics
# An input port drives its net from outside, a driver without a load
# carries no wire, and extraction leaves out the bond nets between an
# output pad and its port. Every other driver must be annotated in full.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set summaries 0
set missing {}
set partial {}
set exempt 0
set bond_nets 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> - section] } {
    incr summaries
    continue
  }
  if { [string trim $line] eq "" } {
    continue
  }
  if { $section eq "" || ![regexp {^( +)(\S+)$} $line -> indent name] } {
    stop parasitics "unexpected annotation line '$line'"
  }
  if { $section eq "partially unannotated" } {
    if { [string length $indent] == 1 } {
      lappend partial $name
    }
    continue
  }
  if { [string first / $name] < 0 } {
    incr exempt
    continue
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] != 1 } {
    stop parasitics "unannotated driver '$name' not found in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loaded 0
  if { $net ni {"" NULL} } {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { $pin ne $driver && [get_property $pin direction] eq "input" } { set loaded 1 }
    }
  }
  set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
  if { $loaded && [string match PAD* [$master getType]] && [llength [get_ports -quiet -of_objects $net]] } {
    incr bond_nets
  } elseif { $loaded } {
    lappend missing $name
  } else {
    incr exempt
  }
}
if { $summaries != 2 } {
  stop parasitics "report_parasitic_annotation gave no summary"
}

# Constraints with the tree built
# The SDC propagates its clocks, drops the forwarded clocks' stand-in
# latency and measures the partition's port budgets from the built tree
# when ::clock_tree_built is set. The partition's SDC takes its mode from
# SIGNOFF_MODE.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source [file join [file dirname [info script]] strict_sdc.tcl]
if { [catch { read_sdc $sdc } message] } {
  stop constraints "$sdc: $message"
}
if { [llength [all_clocks]] == 0 } {
  stop constraints "$sdc creates no clock"
}

# Figures
set figures [open $out/figures.tsv w]
puts $figures [join {level mode corner section item check worst_ns endpoints verdict detail} "\t"]

proc figure { section item check worst endpoints detail } {
  if { $section eq "parasitics" } {
    set verdict [expr { $endpoints == 0 ? "PASS" : "FAIL" }]
  } elseif { $worst eq "-" } {
    set verdict FAIL
  } else {
    set verdict [expr { $worst < 0 ? "FAIL" : "PASS" }]
  }
  if { $worst ne "-" } {
    set worst [format %.3f $worst]
  }
  puts $::figures [join [list $::level $::mode $::corner $section $item $check $worst $endpoints $verdict \
    [string map {"\t" " " "\n" " "} $detail]] "\t"]
  puts [format "%-4s %-10s %-14s %-8s %9s %6s  %s" $verdict $section $item $check $worst $endpoints $detail]
}

puts "database       $odb"
puts "parasitics     $spef"
puts "constraints    $sdc"
puts "mode, corner   $mode, $corner"
puts "Liberty        [join $libraries {, }]"
puts "cells without timing view (physical): $physical_count"
puts ""

# Figures from a cut network are still written, but the session fails.
set detail "$exempt ports and unloaded drivers and $bond_nets bond nets exempt"
if { [llength $missing] } {
  set detail "[llength $missing] loaded drivers unannotated, first [lrange $missing 0 2]"
  fail parasitics $detail
}
if { [llength $partial] } {
  set detail "[llength $partial] drivers partially annotated, first [lrange $partial 0 2]"
  fail parasitics $detail
}
figure parasitics drivers annotation - [expr { [llength $missing] + [llength $partial] }] $detail

# A check that the mode's case analysis leaves without a path
proc held { key detail } {
  lassign $key section item check
  puts [format "INFO %-10s %-14s %-8s %9s %6s  %s" $section $item $check - 0 $detail]
  puts $::figures [join [list $::level $::mode $::corner $section $item $check - 0 INFO $detail] "\t"]
}

# Slack of each check and path group
# Recovery and removal checks form the asynchronous path group, every other
# group ends at setup, hold, clock gating or a max delay.
set groups {}
foreach group [sta::path_group_names] {
  if { $group ne "unconstrained" } { lappend groups $group }
}

# Asynchronous pins that case analysis leaves free
set free_async {}
foreach pin [all_registers -async_pins] {
  if { [sta::pin_sim_logic_value $pin] eq "X" } { lappend free_async $pin }
}

set reported_groups {}
foreach {delay check async_check} {max setup recovery min hold removal} {
  foreach kind [list $check $async_check] {
    set worst ""
    set worst_detail ""
    set violating {}
    foreach group $groups {
      if { ($group eq "asynchronous") != ($kind eq $async_check) } {
        continue
      }
      set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 \
        -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        continue
      }
      lappend reported_groups [list $delay $group]
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set detail "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      set ends {}
      foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        if { [get_property $path slack] < 0 } { lappend ends [get_full_name [get_property $path endpoint]] }
      }
      figure slack $group $kind $slack [llength $ends] $detail
      lappend violating {*}$ends
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_detail "$detail ($group)"
      }
    }
    set violating [lsort -unique $violating]
    if { $worst ne "" } {
      figure slack all $kind $worst [llength $violating] $worst_detail
      continue
    }
    if { $kind ne $async_check } {
      fail slack "no $kind path"
      figure slack all $kind - 0 "no timed path"
      continue
    }

    # No recovery or removal check is fine only where every asynchronous pin
    # is held, or timed by another constraint (a max delay from a reset pin).
    set untimed {}
    foreach pin $free_async {
      if { [llength [find_timing_paths -to $pin -path_delay min_max]] == 0 } {
        lappend untimed [get_full_name $pin]
      }
    }
    if { [llength $untimed] } {
      fail slack "no $kind path, [llength $untimed] asynchronous pins untimed, first [lrange $untimed 0 2]"
      figure slack all $kind - [llength $untimed] "no timed path"
    } else {
      held "slack all $kind" "no $kind check in $mode: case analysis holds every asynchronous pin but\
        [llength $free_async], which other constraints cover"
    }
  }
}

# Worst paths of each path group
foreach {delay name} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/paths_$name.rpt
  set handle [open $out/paths_$name.rpt]
  set text [read $handle]
  close $handle
  foreach entry $reported_groups {
    lassign $entry entry_delay group
    if { $entry_delay eq $delay && [string first "Path Group: $group\n" $text] < 0 } {
      fail paths "no $group path in paths_$name.rpt"
    }
  }
}

# Ports against their budgets
# The worst path of each group is reported in full, and the input or output
# delay that the constraints set is read back from it.
set port_report [open $out/ports.rpt w]
foreach {item patterns} $port_groups {
  if { [catch { get_ports $patterns } ports] } {
    stop ports "$item: $ports"
  }
  set directions [lsort -unique [lmap port $ports { get_property $port direction }]]
  if { $directions eq "input" } {
    set side -from
  } elseif { $directions eq "output" } {
    set side -to
  } else {
    stop ports "$item mixes port directions ($directions)"
  }
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      set values [lsort -unique [lmap port $ports { sta::pin_sim_logic_value [sta::get_port_pin $port] }]]
      if { "X" ni $values } {
        held "ports $item $check" "no $check path in $mode: case analysis holds every port at $values"
      } else {
        fail ports "$item has no $check path"
        figure ports $item $check - 0 "no timed path from [llength $ports] ports"
      }
      continue
    }
    set violating 0
    foreach path $paths {
      if { [get_property $path slack] < 0 } { incr violating }
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set port [expr { $side eq "-from" ? $start : $end }]
    set clock [get_property $path [expr { $side eq "-from" ? "startpoint_clock" : "endpoint_clock" }]]
    set clock [expr { $clock eq "NULL" ? "no clock" : [get_name $clock] }]

    sta::redirect_string_begin
    report_checks -from $start -to $end -path_delay $delay -format full -digits 3
    set text [sta::redirect_string_end]
    puts $port_report "$item, $check, [llength $ports] ports\n$text"
    set kind [expr { $side eq "-from" ? "input" : "output" }]
    if { ![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]?\\s*$kind external delay" $text -> external] } {
      fail ports "$item: no $kind external delay in the worst $check path"
      figure ports $item $check - 0 "worst path not read"
      continue
    }
    # The report subtracts an output delay from the required time.
    set budget [expr { $kind eq "input" || $external == 0 ? $external : -$external }]
    figure ports $item $check $slack $violating [format "%s delay %.3f ns against %s, worst %s to %s" \
      $kind $budget $clock [get_full_name $start] [get_full_name $end]]
  }
}
close $port_report
close $figures

if { $failures } {
  puts "final reports $level $mode $corner: $failures failures"
} else {
  puts "final reports $level $mode $corner: complete"
}
puts "final reports done"
exit [expr { $failures ? 1 : 0 }]
