# Chip constraints, func mode

# clk_core
create_clock -name clk_core -period 7.14 [get_ports clk_core]

# Divided clocks
# Each is defined on the clock buffer behind its divider register, because
# the tree builder crashes on a generated clock at a register's own output.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clkgen.u_d2_buf.u_cell/X]
create_generated_clock -name clk_d4 -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clkgen.u_d4_buf.u_cell/X]

# Forwarded clocks
# Each is a generated clock on its own output port, so that the fail and
# spill budgets count from the forwarded edge at the pad.
create_generated_clock -name fmt_clk_w -source [get_pins u_clkgen.u_d4_buf.u_cell/X] \
    -divide_by 1 [get_ports fmt_clk_w]
create_generated_clock -name fmt_clk_e -source [get_pins u_clkgen.u_d4_buf.u_cell/X] \
    -divide_by 1 [get_ports fmt_clk_e]
create_generated_clock -name spill_clk -source [get_pins u_clkgen.u_d2_buf.u_cell/X] \
    -divide_by 1 -invert [get_ports spill_clk]

# rclk
create_clock -name rclk -period 50.0 [get_ports rclk]

# Forwarded clock latency
# Ideal clocks leave out the forwarded clocks' 16 mA pads, which the data
# paths to and from the tester keep. Until the tree is built, the pad's
# delay into 5 pF at the slow corner stands in for them. The flow reads this
# file again after the tree, which drops the stand-in.
set forwarded [get_clocks {fmt_clk_w fmt_clk_e spill_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    unset_clock_latency -source $forwarded
} else {
    set_clock_latency -source 3.4 $forwarded
}

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins held low
# test_mode low selects the divided clocks and rclk at the bypass muxes and
# lets the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]

# scan_en low selects the functional data at every scan flop and leaves
# the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# clk_core inputs of the bypass muxes
# test_mode already deselects them, but OpenSTA's clock network, which
# check_setup and the tree builder read, ignores constants and would see
# clk_core at every register behind these muxes as well.
set_disable_timing -from A1 -to X \
    [get_cells {u_clkgen.u_d2_mux.u_cell u_clkgen.u_d4_mux.u_cell u_clkgen.u_ring_mux.u_cell}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
# The chip's Liberty views are written with HAND_OFF_VIEWS set, which
# leaves the driving cell out: write_timing_model would count it into
# every arc.
if {!([info exists ::env(HAND_OFF_VIEWS)] && [string is true -strict $::env(HAND_OFF_VIEWS)])} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 5.0 [all_outputs]

# Fail inputs against fmt_clk at its pad
set west [get_ports {fail0_data* fail0_frame fail1_data* fail1_frame}]
set_input_delay -clock fmt_clk_w -max 12.0 $west
set_input_delay -clock fmt_clk_w -min 2.0 $west

set east [get_ports {fail2_data* fail2_frame fail3_data* fail3_frame}]
set_input_delay -clock fmt_clk_e -max 12.0 $east
set_input_delay -clock fmt_clk_e -min 2.0 $east

# Spill outputs against spill_clk at its pad
set spill [get_ports {spill_data* spill_valid}]
set_output_delay -clock spill_clk -max 5.7 $spill
set_output_delay -clock spill_clk -min -2.0 $spill

# Ring pins against rclk at its pad
set ring_inputs [get_ports {ring_en ring_upd ring_in}]
set_input_delay -clock rclk -max 20.0 $ring_inputs
set_input_delay -clock rclk -min 0.0 $ring_inputs
set_output_delay -clock rclk -max 20.0 [get_ports ring_out]
set_output_delay -clock rclk -min 0.0 [get_ports ring_out]

# Scan pins
# They carry nothing in func and are timed as if they changed at the
# clk_core edge. On scan_in this keeps the hold repair of each chain's first
# register at the pad.
set_input_delay -clock clk_core -max 0.0 [get_ports scan_in*]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk_core -max 0.0 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]

# Reset pins
# rst_n and ring_rst_n are asynchronous and reach only the reset
# synchronizers. Their paths are bounded to one clk_core period, so that all
# domains see an edge within a cycle of each other.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossings
# The capture toggle into clk_core, bounded to one clk_core period like the
# partitions' ring crossings.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk_core]

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk_core]

# Acknowledge and status snapshot into rclk, bounded to one clk_core period,
# far less than the rclk cycles that the ring head waits for the
# synchronized acknowledge.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rclk]

# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rclk]
