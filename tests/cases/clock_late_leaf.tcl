# One leaf clock buffer of u_chan2 shrunk to the smallest size and its net
# loaded with 1 pF, so that the registers behind it see clk_core late
# against the rest of the partition
foreach sink [all_registers -edge_triggered -clock_pins -clock [get_clocks clk_core]] {
  if { ![string match u_chan2/* [get_full_name $sink]] } {
    continue
  }
  set net [get_nets -of_objects $sink]
  foreach pin [get_pins -of_objects $net] {
    if { [get_property $pin direction] eq "output" } {
      set driver [get_cells -of_objects $pin]
    }
  }
  break
}
replace_cell $driver [lindex [get_lib_cells */sg13g2_buf_1] 0]
set_load 1.0 $net
