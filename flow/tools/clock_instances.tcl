# Clock insertion delay and skew per partition instance and top, one mode and corner (flat_run.py)
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set summary_file [setting FLAT_SUMMARY]
set insertion_limit [setting FLAT_INSERTION_LIMIT 6.0]
set skew_limit [setting FLAT_SKEW_LIMIT 0.8]
set crossing_limit [setting FLAT_CROSSING_LIMIT 0.5]
set clock_port [setting FLAT_CLOCK_PORT clk_core]
foreach line $header {
  note $line
}
# The insertion limit applies to the late arrival at the slow corner.
note "limits         insertion $insertion_limit ns at the slow corner, skew $skew_limit ns,\
  crossing skew $crossing_limit ns"

set summary [open $summary_file w]
puts $summary [join {mode corner instance figure clock value_ns limit_ns verdict detail} "\t"]

proc figure { region name clock value limit detail {unit ns} } {
  if { $limit eq "" } {
    set verdict INFO
  } else {
    set verdict [expr { abs($value) <= $limit ? "PASS" : "FAIL" }]
  }
  set shown [expr { $unit eq "ns" ? [format "%8.3f ns" $value] : [format "%8d %s" $value $unit] }]
  note [format "%-4s %-8s %-13s %-18s %s  %s" $verdict $region $name $clock $shown $detail]
  if { $verdict eq "FAIL" } {
    incr ::failures
  }
  puts $::summary [join [list $::mode $::corner $region $name $clock [format %.3f $value] \
    [expr { $limit eq "" ? "-" : $limit }] $verdict $detail] "\t"]
}

# Clocks of the mode
# In shift clk_core reaches every clock net, so its domain spans the sinks
# that func splits into clk_core, clk_d2 and clk_d4.
set domains [expr { $mode eq "func" ? {clk_core clk_d2 clk_d4} : {clk_core} }]
foreach name $domains {
  if { [llength [get_clocks -quiet $name]] != 1 } {
    stop clocks "$sdc_file defines no clock $name"
  }
}

# Pad input pin
set port [get_ports -quiet $clock_port]
if { [llength $port] != 1 } {
  stop clocks "no port $clock_port"
}
# A Verilog port is also the net of its name.
set pad_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets $clock_port]] {
  if { [get_property $pin direction] eq "input" } {
    lappend pad_pins $pin
  }
}
if { [llength $pad_pins] != 1 } {
  stop clocks "$clock_port reaches [llength $pad_pins] cell inputs, not one pad"
}
set pad_pin [lindex $pad_pins 0]
set pad_late [get_property $pad_pin arrival_max_rise]
set pad_early [get_property $pad_pin arrival_min_rise]
if { ![string is double -strict $pad_late] || ![string is double -strict $pad_early] } {
  stop clocks "no clock arrival at [get_full_name $pad_pin]"
}
note "reference      [get_full_name $pad_pin], rising edge, late arrival for max and skew, early for min"

# Sinks
# Every flip-flop and SRAM clock pin with one of the mode's clocks. Clock
# gates and lockup latches are level-sensitive and left out.
set late [dict create]
set sink_of [dict create]
set sinks [dict create]
set other 0
set unclocked {}
set shared {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if { [llength $clocks] == 0 } {
    lappend unclocked $name
    continue
  }
  set ours {}
  foreach clock $clocks {
    if { $clock in $domains } { lappend ours $clock }
  }
  if { [llength $ours] == 0 } {
    incr other
    continue
  }
  if { [llength $ours] > 1 } {
    lappend shared "$name ([join $ours { and }])"
    continue
  }
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if { ![string is double -strict $max] || ![string is double -strict $min] } {
    stop clocks "no clock arrival at $name"
  }
  set memory [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
  dict set late $name [expr { $max - $pad_late }]
  dict set sink_of "[get_full_name [get_cells -of_objects $pin]] [lindex $ours 0]" $name
  set region [region_of_name $name]
  if { $region eq "top" && [string match u_clkgen* $name] } {
    set region generator
  }
  dict lappend sinks "$region [lindex $ours 0]" \
    [list [expr { $max - $pad_late }] [expr { $min - $pad_early }] $name $memory]
}
if { [llength $shared] } {
  fail clocks "[llength $shared] register clock pins with two of the mode's clocks, first [lrange $shared 0 2]"
}
if { [llength $unclocked] } {
  fail clocks "[llength $unclocked] register clock pins without a clock, first [lrange $unclocked 0 2]"
}
note "sinks          [dict size $late] of [join $domains {, }], $other of other clocks"

# Insertion delay and skew within each domain
# The clock generator's registers form an island at the trunk's end, ahead
# of every tree, since the divided clocks start from them. They are a
# region of their own under the same skew limit; against the other trees
# they are held apart by the island check below, not by skew.
note ""
foreach region [concat $instances top generator] {
  if { ![dict exists $sinks "$region clk_core"] } {
    fail clocks "clk_core reaches no register in $region"
  }
  foreach clock $domains {
    if { ![dict exists $sinks "$region $clock"] } {
      continue
    }
    set entries [lsort -real -index 0 [dict get $sinks "$region $clock"]]
    set memories 0
    set earliest ""
    foreach entry $entries {
      incr memories [lindex $entry 3]
      set early [lindex $entry 1]
      if { $earliest eq "" || $early < $earliest } { set earliest $early }
    }
    lassign [lindex $entries 0] first_late - first_pin
    lassign [lindex $entries end] last_late - last_pin
    set count "[llength $entries] sinks, $memories SRAM"
    figure $region insertion_max $clock $last_late [expr { $corner eq "slow" ? $insertion_limit : "" }] \
      "$count, at $last_pin"
    figure $region insertion_min $clock $earliest "" "early arrival"
    figure $region skew $clock [expr { $last_late - $first_late }] $skew_limit "$first_pin to $last_pin"
  }
}

# Arrival at each partition's clock ports
# A hierarchical pin has no arrival of its own, so the port is read at the
# first cells behind it and at the driver in the top. A wire of 0.000 ns
# means the parasitic network stops short of those cells. The antenna
# diode put back on the port net is not counted as a cell behind it.
note ""
foreach instance $instances {
  foreach clock $domains {
    set inner [get_nets -quiet $instance/$clock]
    set port_pin [get_pins -quiet $instance/$clock]
    if { [llength $inner] != 1 || [llength $port_pin] != 1 } {
      continue
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $inner] {
      if { [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
           && [get_property [get_cells -of_objects $pin] ref_name] ne $diode_cell } {
        lappend loads $pin
      }
    }
    set drivers {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port_pin]] {
      if { [get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical] } {
        lappend drivers $pin
      }
    }
    if { [llength $loads] == 0 || [llength $drivers] != 1 } {
      fail clocks "$instance/$clock has [llength $drivers] drivers and [llength $loads] cells behind it"
      continue
    }
    set arrivals {}
    foreach pin $loads {
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] } {
        stop clocks "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr { $arrival - $pad_late }]
    }
    set driver [lindex $drivers 0]
    set driven [expr { [get_property $driver arrival_max_rise] - $pad_late }]
    set arrival [tcl::mathfunc::max {*}$arrivals]
    set detail [format "driver %s at %.3f ns, wire %.3f ns to the first cells (%d)" [get_full_name $driver] \
      $driven [expr { $arrival - $driven }] [llength $loads]]
    if { [dict exists $sinks "$instance $clock"] } {
      set latest [tcl::mathfunc::max {*}[lmap entry [dict get $sinks "$instance $clock"] { lindex $entry 0 }]]
      append detail [format ", latest register %.3f ns later" [expr { $latest - $arrival }]]
    }
    figure $instance port_arrival $clock $arrival "" $detail
  }
}

# Spread across regions
# The skew limit is held within each region above. The spread of one clock
# over every region is printed for reference, without a limit.
note ""
foreach clock $domains {
  set earliest ""
  set latest ""
  set count 0
  dict for {key entries} $sinks {
    lassign $key region name
    if { $name ne $clock } {
      continue
    }
    foreach entry $entries {
      set value [lindex $entry 0]
      if { $earliest eq "" || $value < [lindex $earliest 0] } { set earliest [list $value $region] }
      if { $latest eq "" || $value > [lindex $latest 0] } { set latest [list $value $region] }
    }
    incr count [llength $entries]
  }
  if { $count == 0 } {
    continue
  }
  figure all spread $clock [expr { [lindex $latest 0] - [lindex $earliest 0] }] "" \
    [format "%.3f ns in %s to %.3f ns in %s, %d sinks, no limit across regions (the plan's %s ns skew\
      within a domain is held per region above)" {*}$earliest {*}$latest $count $skew_limit]
}

foreach clock $domains {
  set reached 0
  dict for {key entries} $sinks {
    if { [lindex $key 1] eq $clock } { set reached 1 }
  }
  if { !$reached } {
    fail clocks "$clock reaches no register"
  }
}

# Crossing skew
# For every timed pair of registers whose launch and capture clocks differ:
# capture clock arrival minus launch clock arrival, both late, counted
# against the capturing register's instance. Clock gating checks end no
# register pair. OpenSTA frees the paths of a search at the next one, so
# each is reduced to its two clock pins at once.
note ""
set path_limit 1000
if { [llength $domains] < 2 } {
  note "INFO crossing: $mode has one clock in the core, whose skew above spans the former domains"
} else {
  set pairs [dict create]
  foreach launch $domains {
    foreach capture $domains {
      if { $launch eq $capture } {
        continue
      }
      set per_endpoint [dict create]
      foreach path [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                      -group_path_count 10000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set capture_pin [get_property $path endpoint_clock_pin]
        if { [get_property $start is_port] || $capture_pin eq "NULL" } {
          continue
        }
        set capture_pin [get_full_name $capture_pin]
        dict incr per_endpoint $capture_pin
        set key "[get_full_name [get_cells -of_objects $start]] $launch"
        if { [dict exists $sink_of $key] && [dict exists $late $capture_pin] } {
          set launch_pin [dict get $sink_of $key]
          dict set pairs [region_of_name $capture_pin] "$launch>$capture" "$launch_pin $capture_pin" \
            [expr { [dict get $late $capture_pin] - [dict get $late $launch_pin] }]
        }
      }
      dict for {pin count} $per_endpoint {
        if { $count >= $path_limit } {
          fail crossing "$launch to $capture has $count or more launch registers at $pin, not all read"
        }
      }
    }
  }
  if { [dict size $pairs] == 0 } {
    fail crossing "no register pair crosses between [join $domains {, }]"
  }
  foreach region [concat $instances top] {
    if { ![dict exists $pairs $region] } {
      note [format "INFO %-8s %-13s none" $region crossing]
      continue
    }
    dict for {direction skews} [dict get $pairs $region] {
      set worst ""
      set low ""
      set high ""
      dict for {pair skew} $skews {
        if { $worst eq "" || abs($skew) > abs([dict get $skews $worst]) } { set worst $pair }
        if { $low eq "" || $skew < $low } { set low $skew }
        if { $high eq "" || $skew > $high } { set high $skew }
      }
      figure $region crossing $direction [dict get $skews $worst] $crossing_limit \
        [format "%d pairs, %.3f to %.3f ns, worst %s" [dict size $skews] $low $high [join $worst { to }]]
    }
  }
}

# Generator's island
# The registers of u_clkgen take clk_core some 3 ns ahead of every other
# tree, so no path that OpenSTA times (setup, hold, recovery, removal,
# latch, data check or path delay) may join one of them to a register
# elsewhere, either way. A port is no register: rst_n is the island's input.
# The scan path through a lockup latch is left out, in func as well, where
# the scan data pins are timed too (their checks carry no condition on
# scan_en). OpenSTA starts a path anew at a latch, but its pins still name
# the register before it.
note ""
set lockup_cell [setting FLAT_LOCKUP_CELL sg13g2_dllrq_1]
if { ![sta::recovery_removal_checks_enabled] } {
  fail island "recovery and removal checks are off"
}

proc scan_lockup { pin } {
  if { [get_property $pin is_port] } {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [expr { [get_property $cell ref_name] eq $::lockup_cell
                 && [regexp {(^|/)scan_lockup_\d+$} [get_full_name $cell]] }]
}

# A path as {start end role through_lockup}, or {} when an end is missing.
# OpenSTA frees the paths of a search at the next one.
proc island_record { path } {
  set ends {}
  foreach property {startpoint endpoint} {
    set pin [get_property $path $property]
    if { $pin in {"" NULL} } {
      return {}
    }
    lappend ends [expr { [get_property $pin is_port] ? "port [get_full_name $pin]" \
                           : [get_full_name [get_cells -of_objects $pin]] }]
  }
  set through 0
  foreach pin [[$path path] pins] {
    if { [scan_lockup $pin] } { set through 1 }
  }
  return [list {*}$ends [$path check_role] $through]
}

# Island registers
set island_clocks [dict create]
set island_registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [region_of_name $name] eq "top" && [string match u_clkgen* $name] } {
    set cell [get_cells -of_objects $pin]
    if { ![dict exists $island_clocks [get_full_name $cell]] } {
      lappend island_registers $cell
    }
    dict lappend island_clocks [get_full_name $cell] $pin
  }
}
set island_cells 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { [region_of_name $name] eq "top" && [string match u_clkgen* $name] } {
    incr island_cells
    if { ![dict exists $island_clocks $name] } {
      fail island "$name has no clock pin"
    }
  }
}

# Paths out of the island and into it
# Out of it, each register's worst path to every endpoint; into it, up to
# the path limit to each of its endpoints, so that every startpoint shows.
set records {}
set unread 0
set island_limit 1000
if { [llength $island_registers] == 0 } {
  fail island "no register of u_clkgen: the generator's island is missing"
} else {
  dict for {name clocks} $island_clocks {
    foreach path [find_timing_paths -path_delay min_max -from $clocks -group_path_count 10000000 \
                    -endpoint_path_count 1] {
      set record [island_record $path]
      if { $record eq "" } { incr unread } else { lappend records [list out {*}$record] }
    }
  }
  set per_endpoint [dict create]
  foreach path [find_timing_paths -path_delay min_max -to $island_registers -group_path_count 10000000 \
                  -endpoint_path_count $island_limit -unique_paths_to_endpoint] {
    dict incr per_endpoint "[get_full_name [get_property $path endpoint]] [$path min_max]"
    set record [island_record $path]
    if { $record eq "" } { incr unread } else { lappend records [list in {*}$record] }
  }
  dict for {key count} $per_endpoint {
    if { $count >= $island_limit } {
      fail island "$count or more paths into the island at $key, not all read"
    }
  }
}

# Register pairs
set joins [dict create]
set outward [dict create]
set within 0
set lockup_paths 0
set ports {}
foreach record $records {
  lassign $record direction start end role through
  if { $through } {
    incr lockup_paths
    continue
  }
  if { [string match "port *" $start] } {
    lappend ports "from [lindex $start 1]"
    continue
  }
  if { [string match "port *" $end] } {
    lappend ports "to [lindex $end 1]"
    continue
  }
  if { [dict exists $island_clocks $start] && [dict exists $island_clocks $end] } {
    if { $direction eq "out" } { incr within }
    continue
  }
  dict lappend joins "$start -> $end" $role
  dict set outward "$start -> $end" [dict exists $island_clocks $start]
}
set ports [lsort -unique $ports]
if { [llength $island_registers] && $within == 0 } {
  fail island "no timed path within the island's [llength $island_registers] registers: the queries read nothing"
}
if { $unread } {
  fail island "$unread island paths without a startpoint or endpoint"
}

# Pairs by direction
# The report lists forty of each, the summary two.
set pairs [lsort [dict keys $joins]]
set shown [dict create]
set first {}
foreach direction {1 0} label {out into} {
  set listed {}
  foreach pair $pairs {
    if { [dict get $outward $pair] == $direction } {
      lappend listed "$pair ([join [lsort -unique [dict get $joins $pair]] {, }])"
    }
  }
  foreach text [lrange $listed 0 39] {
    note "     generator island $label  $text"
  }
  if { [llength $listed] > 40 } {
    note "     generator island $label  [expr { [llength $listed] - 40 }] more"
  }
  dict set shown $label [llength $listed]
  lappend first {*}[lrange $listed 0 1]
}
if { [llength $island_registers] && $within && !$unread } {
  figure generator island_paths clk_core [llength $pairs] 0 \
    [format "%d register pairs (%d out of the island, %d into it); %d island registers, %d paths within;\
      %d scan paths through lockup latches left out; ports %s%s" [llength $pairs] [dict get $shown out] \
      [dict get $shown into] $island_cells $within $lockup_paths \
      [expr { [llength $ports] ? [join $ports {, }] : "none" }] \
      [expr { [llength $first] ? "; first [join $first {; }]" : "" }]] pairs
}

close $summary

if { $failures } {
  note "clock instances $mode $corner: $failures failures"
} else {
  note "PASS clock instances $mode $corner"
}
note "clock instances done"
write_report
exit [expr { $failures ? 1 : 0 }]
