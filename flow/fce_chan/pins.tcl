source $::env(LIB_DIR)/floorplan.tcl

set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set middle [expr { [microns [$die yMax]] / 2 }]

# Fail port on the west edge
set fail [port_names {fail_data* fail_frame}]
set step 1.68
place_port_row $fail west Metal3 [expr { $middle - $step * ([llength $fail] - 1) / 2 }] $step

# Clocks, resets, ring and test on the east edge, clocks in the middle
set control [port_names {
  scan_out scan_in scan_en test_mode ring_out ring_in ring_upd ring_en ring_rst_n
  rclk clk_core clk_d4 core_rst_n d4_rst_n ring_core_rst_n
}]
place_port_row $control east Metal3 [expr { $middle - $step * 11 }] $step

# Pool port on the north edge, in the east strip
# The row ends 8 um short of the corner, so the partition's ports lie
# close to the vertical channel at the top. pool_empty comes last, on
# Metal4: on Metal2 in the slot before it, the top's router found no access
# to it on the two northern instances (DRT-0073, run chip-f1), wherever
# they were placed.
set pool [port_names {
  req_valid req_op* req_addr* req_data* req_credit rsp_valid rsp_data* spill_busy pool_empty
}]
set step 0.96
place_port_row $pool north {Metal2 Metal4} \
  [expr { $width - 8 - $step * ([llength $pool] - 1) }] $step
