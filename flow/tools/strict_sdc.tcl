# Object queries that fail on a pattern matching nothing
# OpenSTA only warns (STA-0366 and the like) when a pattern in a constraint
# matches nothing. Sourced before read_sdc, these wrappers turn that into an
# error that names the pattern. Calls with -quiet keep the usual behaviour.
namespace eval strict_sdc {
  variable value_flags {-filter -of_objects -hsc}
}

proc strict_sdc::patterns { arguments } {
  variable value_flags
  set patterns {}
  set skip 0
  foreach argument $arguments {
    if { $skip } {
      set skip 0
    } elseif { $argument in $value_flags } {
      set skip 1
    } elseif { ![string match -* $argument] } {
      lappend patterns {*}$argument
    }
  }
  return $patterns
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::loose_$command
  catch { rename ::$command "" }
  proc ::sta::$command { args } [string map [list COMMAND $command] {
    if { "-quiet" ni $args && "-of_objects" ni $args } {
      set flags [lsearch -all -inline -regexp $args {^-(hierarchical|regexp|nocase)$}]
      foreach pattern [strict_sdc::patterns $args] {
        if { [llength [::sta::loose_COMMAND -quiet {*}$flags $pattern]] == 0 } {
          error "COMMAND: '$pattern' matches nothing"
        }
      }
    }
    return [::sta::loose_COMMAND {*}$args]
  }]
  interp alias {} ::$command {} ::sta::$command
}
