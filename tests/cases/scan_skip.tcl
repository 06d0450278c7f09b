# One scan flop left out of its chain, its SCD back on its own Q as before
# stitching, and the next flop's SCD on the flop before it
set block [ord::get_db_block]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" || [string match "*.stage1*" [$inst getName]] } {
    continue
  }
  set source [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  set driver [expr { $source == "NULL" ? "" : [scan_driver $source] }]
  if { $driver == "" || [[$driver getMTerm] getName] != "Q" ||
       [[[$driver getInst] getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set next {}
  foreach iterm [$output getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" } {
      lappend next $iterm
    }
  }
  if { [llength $next] != 1 } {
    continue
  }
  set next [lindex $next 0]
  $next disconnect
  $next connect $source
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $output
  puts "Left out [$inst getName]"
  break
}
