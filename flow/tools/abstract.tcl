# Hand-off views of a hardened block
# One session writes the LEF, and one session per corner writes its timing
# view, so that no view takes a clock-to-output from another corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set view $::env(ABSTRACT_VIEW)
set name $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)

if { $view == "lef" } {
  # Metal1 to Metal5 are the partition's and are blocked whole. TopMetal1
  # holds only the supply straps, which are pins, so its blockage is taken
  # out and the gaps between the pairs stay open for the top's buses.
  # The bloated blockage reaches 0.63 um past the outline on every layer.
  # Only Metal1 needs that, for the partition's rails, which straddle its
  # edges. On Metal2 to Metal5 it left the top's router no access to the
  # first north pin of u_chan0 and u_chan2 (DRT-0073, run chip-f1), so
  # there it is cut back to the outline.
  set lef $::env(ABSTRACT_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr { double([$die xMin]) / $units }] \
    [expr { double([$die yMin]) / $units }] [expr { double([$die xMax]) / $units }] \
    [expr { double([$die yMax]) / $units }]]
  set kept {}
  set in_obstruction 0
  set skipping 0
  set layer ""
  foreach line $lines {
    set word [lindex $line 0]
    if { $word == "OBS" } {
      set in_obstruction 1
    } elseif { $in_obstruction && $word == "END" } {
      set in_obstruction 0
      set skipping 0
    } elseif { $in_obstruction && $word == "LAYER" } {
      set layer [lindex $line 1]
      set skipping [expr { $layer == "TopMetal1" }]
    } elseif { $in_obstruction && $word == "RECT" && $layer in {Metal2 Metal3 Metal4 Metal5} } {
      set line "     $outline"
    }
    if { !$skipping } {
      lappend kept $line
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
} else {
  # Views leave out the driving cells (see the constraints). A routed
  # database brings its extracted parasitics and its built clock tree.
  set ::hand_off_views 1
  set spef [expr { [info exists ::env(ABSTRACT_SPEF)] ? $::env(ABSTRACT_SPEF) : "" }]
  if { $spef ne "" } {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  if { $spef ne "" } {
    read_spef $::env(RESULTS_DIR)/$spef
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$view -scene $view $::env(ABSTRACT_DIR)/${name}_$view.lib
}
