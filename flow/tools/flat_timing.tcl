# Flat timing of fce_chip with the partitions' gates, one mode and corner (flat_run.py)

set failures 0
set report_lines {}
set report_file ""

proc note { text } {
  lappend ::report_lines $text
  puts $text
}

proc fail { what detail } {
  incr ::failures
  note "FAIL $what $detail"
}

proc write_report {} {
  if { $::report_file ne "" } {
    set handle [open $::report_file w]
    puts $handle [join $::report_lines "\n"]
    close $handle
  }
}

# A missing input ends the session, as nothing after it can be believed.
proc stop { what detail } {
  fail $what $detail
  note "stopped with $::failures failures"
  write_report
  exit 1
}

proc setting { name {default "\0"} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "\0" } {
    stop input "$name is not set"
  }
  return $default
}

proc readable { what path } {
  if { ![file isfile $path] || ![file readable $path] } {
    stop input "$what $path does not exist"
  }
  return $path
}

set report_file [setting FLAT_REPORT]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set instances [setting FLAT_INSTANCES "u_chan0 u_chan1 u_chan2 u_chan3"]
set partition [setting FLAT_PARTITION fce_chan]
set top [setting FLAT_TOP fce_chip]
set chip_netlist [readable "top netlist" [setting FLAT_CHIP_NETLIST]]
set chan_netlist [readable "partition netlist" [setting FLAT_CHAN_NETLIST]]
set sdc_file [readable constraints [setting FLAT_SDC]]
set no_spef [string is true -strict [setting FLAT_NO_SPEF 0]]
if { !$no_spef } {
  set chip_spef [readable "top parasitics" [setting FLAT_CHIP_SPEF]]
  set chan_spef [readable "partition parasitics" [setting FLAT_CHAN_SPEF]]
}
if { $mode ni {func shift capture} } {
  stop input "mode $mode is not func, shift or capture"
}

# Liberty of the corner
source [file join [file dirname [info script]] corner_views.tcl]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
if { $corner ni {slow fast} } {
  stop input "corner $corner is neither slow nor fast"
}
foreach library [corner_libraries $kit $corner] {
  if { [catch { read_liberty $library } message] } {
    stop liberty "$library: $message"
  }
}

# Netlists
foreach netlist [list $chan_netlist $chip_netlist] {
  if { [catch { read_verilog $netlist } message] } {
    stop netlist "$netlist: $message"
  }
}
if { [catch { link_design $top } message] || !$message } {
  stop link "$top did not link: $message"
}

# Partitions as gates
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 } {
    stop link "no instance $instance in $top"
  }
  if { [get_property $cell ref_name] ne $partition || ![get_property $cell is_hierarchical] } {
    stop link "$instance is a black box, not the gates of $partition"
  }
}

# Leaf cells without a timing view
# Only the pad ring's physical cells may lack one: the final netlists leave
# them out, but Verilog written from a placed database keeps them.
set physical [setting FLAT_PHYSICAL_CELLS "sg13g2_Filler* sg13g2_Corner bondpad_*"]
set unlinked {}
set physical_count 0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL" } {
    continue
  }
  set reference [get_property $cell ref_name]
  set allowed 0
  foreach pattern $physical {
    if { [string match $pattern $reference] } { set allowed 1 }
  }
  if { $allowed } {
    incr physical_count
  } else {
    lappend unlinked "[get_full_name $cell] ($reference)"
  }
}
if { [llength $unlinked] } {
  stop link "[llength $unlinked] instances without a timing view, first [lrange $unlinked 0 2]"
}

# Region of a pin or instance: a partition instance or the top
proc region_of_name { name } {
  foreach instance $::instances {
    if { [string match $instance/* $name] } {
      return $instance
    }
  }
  return top
}

# Parasitics
# The top's SPEF stops at the partition pins and each instance takes the
# partition's SPEF, which OpenSTA stitches at the hierarchical pins. Any
# warning while reading means a net went unannotated.
set diode_cell [setting FLAT_DIODE_CELL sg13g2_antennanp]
if { $no_spef } {
  set parasitics "no parasitics read"
} else {
  set parasitics "$chip_spef, $chan_spef under [join $instances {, }]"
  set loads [list {} $chip_spef]
  foreach instance $instances {
    lappend loads $instance $chan_spef
  }

  # Antenna diodes in the SPEFs
  # The final Verilog leaves the antenna diodes out as physical cells, while
  # both SPEFs route through their pins. OpenSTA drops a node it cannot find
  # together with its resistors, which cuts the net, so every diode that a
  # *CONN section names is put back on its net before the SPEF is read.
  set diode_master [lindex [get_lib_cells -quiet */$diode_cell] 0]
  if { $diode_master eq "" } {
    stop liberty "no cell $diode_cell for the antenna diodes in the $corner Liberty"
  }
  proc spef_diodes { spef cell } {
    set handle [open $spef]
    set diodes {}
    set number 0
    set net ""
    while { [gets $handle text] >= 0 } {
      incr number
      if { [string match {\*I *} $text] } {
        set fields [split $text " "]
        if { $net eq "" || [lindex $fields end] ne $cell || [lindex $fields end-1] ne "*D" } {
          continue
        }
        set node [lindex $fields 1]
        set colon [string last : $node]
        set name [string range $node 0 $colon-1]
        if { [info exists names($name)] } { set name $names($name) }
        lappend diodes [list $name [string range $node $colon+1 end] $net $number]
      } elseif { [string match {\*D_NET *} $text] } {
        set net [lindex [split $text " "] 1]
        if { [info exists names($net)] } { set net $names($net) }
      } elseif { $net eq "" && [regexp {^(\*\d+) (\S+)$} $text -> index name] } {
        set names($index) $name
      }
    }
    close $handle
    return $diodes
  }
  # SPEF escapes every special character, OpenSTA only brackets and dividers.
  proc sta_name { name } {
    set name [string map {\\\\ \0} $name]
    regsub -all {\\([^][/])} $name {\1} name
    return [string map {\0 \\\\} $name]
  }
  set spef_diodes [dict create]
  foreach spef [lsort -unique [list $chip_spef $chan_spef]] {
    dict set spef_diodes $spef [spef_diodes $spef $diode_cell]
  }

  # Diodes back on their nets
  # Each diode goes under the partition instance its SPEF is read for.
  # make_instance_cmd and connect_pin_cmd are called directly because
  # make_instance and connect_pin split a name at an escaped divider.
  set restored 0
  set kept 0
  set unplaced {}
  set unplaced_names [dict create]
  foreach {path spef} $loads {
    set parent [expr { $path eq "" ? [sta::top_instance] : [sta::find_instance $path] }]
    set prefix [expr { $path eq "" ? "" : "$path/" }]
    foreach diode [dict get $spef_diodes $spef] {
      lassign $diode name pin net line
      set name [sta_name $name]
      set net [sta_name $net]
      if { [sta::find_instance $prefix$name] ne "NULL" } {
        incr kept
        continue
      }
      set target [sta::find_net $prefix$net]
      if { $target eq "NULL" } {
        lappend unplaced "$prefix$name on $prefix$net (line $line of [file tail $spef]): no such net"
        dict set unplaced_names $spef [string map {\\ {}} $name] 1
        dict set unplaced_names $spef [string map {\\ {}} $net] 1
        continue
      }
      set instance [sta::make_instance_cmd $name $diode_master $parent]
      set port [[$instance cell] find_port $pin]
      if { $port eq "NULL" } {
        lappend unplaced "$prefix$name on $prefix$net (line $line of [file tail $spef]): $diode_cell has no pin $pin"
        dict set unplaced_names $spef [string map {\\ {}} $name] 1
        continue
      }
      sta::connect_pin_cmd $instance $port $target
      incr restored
    }
  }
  if { [llength $unplaced] } {
    fail parasitics "[llength $unplaced] of [expr { $restored + [llength $unplaced] }] antenna diodes not put\
      back, [join [lrange $unplaced 0 4] {, }]"
  }

  # Reading
  # Only the warnings about a diode that failed above are let through.
  foreach {path spef} $loads {
    set options [expr { $path eq "" ? {} : [list -path $path] }]
    sta::redirect_string_begin
    set error [catch { read_spef {*}$options $spef } message]
    set messages [sta::redirect_string_end]
    if { $error || $message != 1 } {
      stop parasitics "$spef $options did not read: $message"
    }
    set warnings {}
    foreach warning [regexp -all -inline -line {^.*Warning.*$} $messages] {
      if { ![regexp {line \d+, (?:net|instance) (.*?)(?::[^:\s]+)? not found\.$} $warning -> name]
           || ![dict exists $unplaced_names $spef [string map {\\ {}} $name]] } {
        lappend warnings $warning
      }
    }
    if { [llength $warnings] } {
      stop parasitics "[llength $warnings] warnings reading $spef $options, first\
        [string trim [lindex $warnings 0]]"
    }
  }

  # Unannotated drivers
  # Nets without a load and the nets between a bond port, its bond pad and
  # its pad cell carry no extracted wire. Every other driver must be
  # annotated.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  set exempt 0
  set counted 0
  set partial [dict create]
  set partial_driver ""
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
      set section $kind
      incr counted
      continue
    }
    if { [string trim $line] eq "" } {
      continue
    }
    if { $section eq "" || ![regexp {^( +)(\S.*)$} $line -> indent name] } {
      stop parasitics "unexpected annotation line '$line'"
    }
    if { $section ne "unannotated" } {
      # The partial section lists each driver and, indented once more,
      # its loads outside the driver's parasitic network.
      if { [string length $indent] == 1 } {
        set partial_driver $name
        dict set partial $name {}
      } elseif { $partial_driver ne "" } {
        dict lappend partial $partial_driver $name
      } else {
        stop parasitics "unexpected annotation line '$line'"
      }
      continue
    }
    set port [expr { [string first / $name] < 0 }]
    set driver [expr { $port ? [get_ports -quiet $name] : [get_pins -quiet $name] }]
    if { [llength $driver] != 1 } {
      stop parasitics "unannotated driver '$name' not found in the netlist"
    }
    if { $port } {
      incr exempt
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loaded 0
    if { $net ni {"" NULL} } {
      foreach pin [get_pins -quiet -of_objects $net] {
        if { $pin ne $driver && [get_property $pin direction] ne "unknown" } { set loaded 1 }
      }
    }
    if { $loaded } {
      lappend missing $name
    } else {
      incr exempt
    }
  }
  if { $counted != 2 } {
    stop parasitics "report_parasitic_annotation gave no summary"
  }

  # Partially annotated drivers
  # A cut counts as a failure whatever its cause, since the loads behind it
  # get no wire delay or capacitance from the driver's network.
  set across_port 0
  dict for {name loads} $partial {
    set regions [list [region_of_name $name]]
    foreach load $loads {
      if { [region_of_name $load] ni $regions } { lappend regions [region_of_name $load] }
    }
    if { [llength $regions] > 1 } {
      incr across_port
    }
    note [format "partial  %-44s %-17s loads cut %2d, first %s" $name [join $regions " to "] [llength $loads] \
      [lindex $loads 0]]
  }
  if { [dict size $partial] } {
    fail parasitics [format "%d partially annotated drivers (%d on nets through a partition port), first %s" \
      [dict size $partial] $across_port [lrange [dict keys $partial] 0 2]]
  }
  if { [llength $missing] } {
    stop parasitics "[llength $missing] loaded drivers without parasitics, first [lrange $missing 0 2]"
  }
  append parasitics " ($exempt drivers unannotated, none loaded; $restored antenna diodes put back\
    from the SPEFs, $kept already in the netlists)"
}

# Constraints with the tree built
# The SDC propagates its clocks and drops the forwarded clocks' stand-in
# latency when ::clock_tree_built is set. Sign-off names the mode in
# SIGNOFF_MODE, which a constraint file may read.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source [file join [file dirname [info script]] strict_sdc.tcl]
if { [catch { read_sdc $sdc_file } message] } {
  stop constraints "$sdc_file: $message"
}
if { [llength [all_clocks]] == 0 } {
  stop constraints "$sdc_file creates no clock"
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] && ![get_property $clock is_propagated] } {
    stop constraints "clock [get_name $clock] is not propagated"
  }
}

# Spoiled design for a negative test
set case [setting FLAT_CASE ""]
if { $case ne "" } {
  note "case [file tail $case]"
  if { [catch { source [readable case $case] } message] } {
    stop case "$case: $message"
  }
}

# Full update
# Without parasitics, OpenSTA crashes when a pin's arrival is read before
# the design was ever timed in full, so it is timed once here.
sta::worst_slack_cmd max

set header [list \
  "top netlist    $chip_netlist" \
  "partition      $chan_netlist under [join $instances {, }]" \
  "parasitics     $parasitics" \
  "constraints    $sdc_file" \
  "mode, corner   $mode, $corner" \
  "pad ring cells without timing view: $physical_count"]

# clock_instances.tcl reads the design through this file and stops here.
if { [info exists ::flat_load_only] && $::flat_load_only } {
  return
}

set summary_file [setting FLAT_SUMMARY]
set paths_file [setting FLAT_PATHS]
foreach line $header {
  note $line
}

# Regions
set starts [dict create top [all_inputs]]
foreach instance $instances {
  dict set starts $instance {}
}
foreach pin [all_registers -clock_pins] {
  dict lappend starts [region_of_name [get_full_name $pin]] $pin
}
foreach region [dict keys $starts] {
  if { [llength [dict get $starts $region]] == 0 } {
    stop regions "no register in $region"
  }
}

# Worst path to every endpoint from each region
# An endpoint counts in a scope when its worst path from that scope's
# startpoints violates. Scope 'boundary' holds every path whose two ends lie
# in different regions. The same search without -from checks that no
# violating endpoint falls outside the scopes.
# OpenSTA frees the paths of a search at the next one, so each path is
# turned into a record {slack startpoint endpoint launch capture} at once.
proc worst_paths { delay args } {
  set records {}
  foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr { $clock eq "NULL" ? "-" : [get_name $clock] }]
    }
    lappend records [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] {*}$clocks]
  }
  return $records
}

set scopes [concat $instances top boundary]
set summary [open $summary_file w]
puts $summary [join {mode corner check scope worst_ns violating paths verdict} "\t"]
set path_table [open $paths_file w]
puts $path_table [join {mode corner check scope rank slack_ns startpoint endpoint launch capture} "\t"]

foreach {delay check} {max setup min hold} {
  set found [dict create]
  foreach scope $scopes {
    dict set found $scope {}
  }
  dict for {region pins} $starts {
    foreach record [worst_paths $delay -from $pins] {
      set scope [expr { [region_of_name [lindex $record 2]] eq $region ? $region : "boundary" }]
      dict lappend found $scope $record
    }
  }

  set all_records [worst_paths $delay]
  if { [llength $all_records] == 0 } {
    stop $check "no timed path"
  }
  set all_records [lsort -real -index 0 $all_records]
  set all_worst [lindex $all_records 0 0]
  set all_violating {}
  foreach record $all_records {
    if { [lindex $record 0] < 0 } { lappend all_violating [lindex $record 2] }
  }
  set all_violating [lsort -unique $all_violating]

  note ""
  note [format "%-5s %-9s %10s %10s %8s" $check scope "worst ns" violating paths]
  set scope_violating {}
  set scope_worst ""
  foreach scope $scopes {
    set records [lsort -real -index 0 [dict get $found $scope]]
    if { [llength $records] == 0 } {
      fail $check "no timed path in scope $scope"
      puts $summary [join [list $mode $corner $check $scope - 0 0 FAIL] "\t"]
      continue
    }
    set violating {}
    foreach record $records {
      if { [lindex $record 0] < 0 } { lappend violating [lindex $record 2] }
    }
    set violating [lsort -unique $violating]
    lappend scope_violating {*}$violating
    set worst [lindex $records 0 0]
    if { $scope_worst eq "" || $worst < $scope_worst } { set scope_worst $worst }
    set verdict [expr { $worst < 0 ? "FAIL" : "PASS" }]
    note [format "%-5s %-9s %10.3f %10d %8d  %s" $check $scope $worst [llength $violating] \
      [llength $records] $verdict]
    if { $worst < 0 } {
      fail $check [format "%s %s worst %.3f ns, %d violating endpoints" $mode/$corner $scope $worst \
        [llength $violating]]
    }
    puts $summary [join [list $mode $corner $check $scope [format %.3f $worst] [llength $violating] \
      [llength $records] $verdict] "\t"]
    set rank 0
    foreach record [lrange $records 0 4] {
      lassign $record slack start end launch capture
      puts $path_table [join [list $mode $corner $check $scope [incr rank] [format %.3f $slack] $start $end \
        $launch $capture] "\t"]
    }
  }

  # Scopes against the whole design
  set outside {}
  foreach endpoint $all_violating {
    if { $endpoint ni $scope_violating } { lappend outside $endpoint }
  }
  if { [llength $outside] } {
    fail $check "[llength $outside] violating endpoints outside every scope, first [lrange $outside 0 2]"
  }
  if { $scope_worst eq "" || abs($all_worst - $scope_worst) > 1e-6 } {
    fail $check [format "design worst %.3f ns is not the scopes' worst %s" $all_worst $scope_worst]
  }
  note [format "%-5s %-9s %10.3f %10d %8d" $check all $all_worst [llength $all_violating] \
    [llength $all_records]]
  puts $summary [join [list $mode $corner $check all [format %.3f $all_worst] [llength $all_violating] \
    [llength $all_records] [expr { $all_worst < 0 ? "FAIL" : "PASS" }]] "\t"]
}
close $summary
close $path_table

# Five worst paths of each scope
note ""
note "Five worst paths of each scope"
set handle [open $paths_file]
gets $handle
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] - - check scope rank slack start end launch capture
  note [format "%-5s %-9s %d %8s  %s (%s) -> %s (%s)" $check $scope $rank $slack $start $launch $end $capture]
}
close $handle

# Worst paths in full
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_file.setup
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_file.hold

if { $failures } {
  note "flat timing $mode $corner: $failures failures"
} else {
  note "PASS flat timing $mode $corner"
}
note "flat timing done"
write_report
exit [expr { $failures ? 1 : 0 }]
