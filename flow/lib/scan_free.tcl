# Scan paths in the flow's repairs
# Sign-off times shift paths in shift mode, and the flow repairs in func.
# The scan enable is left free there, so that its net is buffered and the
# scan data pins get hold repair against the built trees. Their setup
# belongs to shift's 40 ns period: the scan enable and the scan data pins
# are left out of func's setup repair, where chains that pass through a
# lockup latch between unrelated clocks would look hopeless.
unset_case_analysis [get_ports scan_en]
set scan_data {}
foreach pin [all_registers -data_pins] {
  if { [get_name $pin] eq "SCD" } {
    lappend scan_data $pin
  }
}
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to $scan_data
puts "Scan data pins out of setup repair: [llength $scan_data]"
