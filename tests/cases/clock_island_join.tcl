# One flop added on the top's clk_core tree, clocked beside the core reset
# synchronizer and fed from the generator's divide-by-4 register, so that a
# timed path leaves the generator's island
set island_register ""
set leaf_register ""
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { $island_register eq "" && [string match u_clkgen.div4_q* $name] } {
    set island_register $cell
  }
  if { $leaf_register eq "" && [string match u_rstgen.u_core_reset.rst_sync_n* $name] } {
    set leaf_register $cell
  }
}
if { $island_register eq "" || $leaf_register eq "" } {
  error "no divide-by-4 register or core reset synchronizer"
}

# Nets of the two pins
foreach pin [get_pins -of_objects $island_register] {
  if { [get_property $pin lib_pin_name] eq "Q" } {
    set data_net [get_nets -of_objects $pin]
  }
}
foreach pin [get_pins -of_objects $leaf_register] {
  if { [get_property $pin lib_pin_name] eq "CLK" } {
    set clock_net [get_nets -of_objects $pin]
  }
}

# The added flop
# make_instance_cmd and connect_pin_cmd take the objects, as the nets'
# escaped names do not survive connect_pin.
set flop [lindex [get_lib_cells */sg13g2_dfrbpq_1] 0]
set spoil [sta::make_instance_cmd island_join_spoil $flop [sta::top_instance]]
sta::connect_pin_cmd $spoil [[$spoil cell] find_port CLK] $clock_net
sta::connect_pin_cmd $spoil [[$spoil cell] find_port D] $data_net
