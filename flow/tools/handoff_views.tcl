# Hand-off views of a level from its final database, one kind per session
# HANDOFF_VIEW is lef, lvs, spef or sdc, and HANDOFF_DIR takes the view.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set view $::env(HANDOFF_VIEW)
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

if { $view == "lef" } {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef

} elseif { $view == "lvs" } {
  # Core fillers and bond pads hold no devices and are left out. Every
  # other cell stays, antenna diodes, supply pads and the pad ring's
  # fillers and corners (substrate ties) among them, although 6_final.v
  # drops them as physical cells.
  set empty {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] in {CORE_SPACER COVER COVER_BUMP} } {
        lappend empty [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $empty $out/${name}_lvs.v

} elseif { $view == "spef" } {
  # The kit's extraction rules hold one model, nominal RC. Sign-off takes
  # maximum and minimum RC as its capacitance times 1.12 and 0.88 at the
  # slow and fast corners, with the resistance as it is, and so do these
  # views: nominal for typ, then scaled.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale 1.0
  foreach { corner capacitance } {typ 1.0 slow 1.12 fast 0.88} {
    set factor [expr { $capacitance / $scale }]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set scale $capacitance
    write_spef $out/${name}_$corner.spef
  }
  file delete $name.totCap

  # Nets without wire
  # The extractor leaves out a net that has no wire. On the top these are
  # the chip pins, which reach their pads' pad pins through the bond pads
  # that overlap both. They are added with no parasitics, so that the SPEF
  # holds every connected net of the netlist. Bond pads are left out of the
  # connections, as they are of the netlists.
  proc spef_name { name } {
    regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&} escaped
    return $escaped
  }
  set directions {INPUT I OUTPUT O INOUT B}
  set added ""
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] != "NULL" } {
      continue
    }
    set connections {}
    set net_name [spef_name [$net getName]]
    foreach bterm [$net getBTerms] {
      lappend connections "*P [$bterm getName] [dict get $directions [$bterm getIoType]]"
      if { [$bterm getName] == [$net getName] } {
        set net_name [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isCover] } {
        lappend connections "*I [spef_name [$inst getName]]:[[$iterm getMTerm] getName]\
          [dict get $directions [$iterm getIoType]]"
      }
    }
    if { [llength $connections] > 1 } {
      append added "\n*D_NET $net_name 0\n\n*CONN\n[join $connections \n]\n\n*END\n"
      incr count
    }
  }
  foreach corner {slow typ fast} {
    set handle [open $out/${name}_$corner.spef a]
    puts -nonewline $handle $added
    close $handle
  }
  puts "Added $count nets without wire to the SPEF."

} elseif { $view == "sdc" } {
  # The constraints are read against the built tree and the final
  # parasitics, so that each mean-arrival budget is written with the
  # register pin that it resolved to.
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/${name}_$::env(HANDOFF_MODE).sdc

} else {
  utl::error FLW 731 "Unknown hand-off view $view."
}
