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

  # Supply shapes past the outline
  # The core grid puts a via stack where a TopMetal1 strap meets a Metal1
  # rail on the north or south edge. The stack reaches 0.31 um past the
  # outline on Metal5 and 0.63 um on TopMetal1, beyond the blockages above,
  # and in run chip-f8 the top's router laid a Metal5 wire 0.01 um from two
  # of them (M5.b, M5.e). Each such shape is therefore a blockage of its own,
  # whole on Metal2 to Metal5 so that the router sees its width for the wide
  # spacing, and only outside the outline on TopMetal1, where the rest is
  # the strap's pin.
  set past_outline {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            lappend shapes [list [[$shape getTechLayer] getName] [expr { $x + [$shape xMin] }] \
              [expr { $y + [$shape yMin] }] [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]
          }
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          if { $layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1} } {
            continue
          }
          if { $x1 >= [$die xMin] && $y1 >= [$die yMin] && $x2 <= [$die xMax] && $y2 <= [$die yMax] } {
            continue
          }
          if { $layer == "TopMetal1" } {
            set pieces {}
            if { $y2 > [$die yMax] } {
              lappend pieces [list $x1 [expr { max($y1, [$die yMax]) }] $x2 $y2]
            }
            if { $y1 < [$die yMin] } {
              lappend pieces [list $x1 $y1 $x2 [expr { min($y2, [$die yMin]) }]]
            }
            if { $x2 > [$die xMax] } {
              lappend pieces [list [expr { max($x1, [$die xMax]) }] $y1 $x2 $y2]
            }
            if { $x1 < [$die xMin] } {
              lappend pieces [list $x1 $y1 [expr { min($x2, [$die xMin]) }] $y2]
            }
          } else {
            set pieces [list [list $x1 $y1 $x2 $y2]]
          }
          foreach piece $pieces {
            lappend past_outline [list $layer {*}[lmap value $piece { expr { double($value) / $units } }]]
          }
        }
      }
    }
  }
  set past_outline [lsort -unique $past_outline]
  puts "Supply shapes past the outline: [llength $past_outline]"
  set extra_obstructions {}
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set rects [lsearch -all -inline -index 0 $past_outline $layer]
    if { $rects ne {} } {
      lappend extra_obstructions "    LAYER $layer ;"
      foreach rect $rects {
        lappend extra_obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lrange $rect 1 end]]
      }
    }
  }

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
      lappend kept {*}$extra_obstructions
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
  set library $::env(ABSTRACT_DIR)/${name}_$view.lib
  write_timing_model -library_name ${name}_$view -scene $view $library

  # The model's constraints are scalars taken at a sharp edge, so an input
  # reached by a slow edge at the top is later inside than the view says:
  # run chip-i1's flat timing read a 2.05 ns slew at u_chan3/rsp_data[12]
  # and -0.140 ns where the top's sign-off read +0.264. Every data input
  # gets a max_transition, which the top's repair and sign-off then hold,
  # and flat timing measures what is left. The inputs in
  # VIEW_UNLIMITED_INPUTS get no limit: the supply pins, and inputs that no
  # cell of the partition reads, whose slew times nothing. In run chip-i4
  # test_mode, which case analysis holds in every mode, reached u_chan0
  # with 0.97 ns and failed the limit, and no repair buffers such a net.
  if { [info exists ::env(VIEW_MAX_TRANSITION)] } {
    set unlimited [expr { [info exists ::env(VIEW_UNLIMITED_INPUTS)] ? $::env(VIEW_UNLIMITED_INPUTS) : {} }]
    set handle [open $library r]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set limited 0
    set left_out {}
    set pin ""
    for { set index 0 } { $index < [llength $lines] } { incr index } {
      set line [lindex $lines $index]
      lappend kept $line
      regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
      if { [string trim $line] eq "direction : input;" &&
           [string trim [lindex $lines [expr { $index + 1 }]]] ne "clock : true;" } {
        if { $pin in $unlimited } {
          lappend left_out $pin
          continue
        }
        lappend kept "      max_transition : $::env(VIEW_MAX_TRANSITION);"
        incr limited
      }
    }
    if { $limited == 0 } {
      utl::error FLW 780 "No data input found in $library."
    }
    foreach name $unlimited {
      if { $name ni $left_out } {
        utl::error FLW 781 "VIEW_UNLIMITED_INPUTS names $name, which is no input of $library."
      }
    }
    puts "Left without a slew limit: [join $left_out { }]."
    set handle [open $library w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
    puts "Limited the slew at $limited data inputs of $library to $::env(VIEW_MAX_TRANSITION) ns."
  }
}
