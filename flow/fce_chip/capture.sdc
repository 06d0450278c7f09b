# Chip constraints, scan capture

# clk_core from the tester at 25 MHz
# Capture runs on the shift clock. The bypass muxes hand it to every
# divided and ring clock net, so it is the only clock in the core, and
# paths that func splits into clk_core, clk_d2, clk_d4 and rclk are timed
# here within one clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Forwarded clocks
# The pads still forward the bypassed clock, so the fail and spill pins keep
# their budgets against it.
create_generated_clock -name fmt_clk_w -source [get_ports clk_core] -divide_by 1 [get_ports fmt_clk_w]
create_generated_clock -name fmt_clk_e -source [get_ports clk_core] -divide_by 1 [get_ports fmt_clk_e]
create_generated_clock -name spill_clk -source [get_ports clk_core] -divide_by 1 -invert \
    [get_ports spill_clk]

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

# test_mode held high
# It selects clk_core at every bypass mux and holds the synchronized resets
# inactive, as in shift.
set_case_analysis 1 [get_ports test_mode]

# scan_en held low
# It selects the functional data at every scan flop and leaves the clock
# gates to their enables, so the capture edge times the functional paths
# and the gates' enables on the shift clock.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Scan pins against clk_core at its pad
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock clk_core -max 20.0 $scan_inputs
set_input_delay -clock clk_core -min 0.0 $scan_inputs
set_output_delay -clock clk_core -max 20.0 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]

# Ring pins against clk_core at its pad
# The ring registers run on clk_core through the ring mux, and the tester
# holds the ring pins through the capture cycle as it does in shift.
set ring_inputs [get_ports {ring_en ring_upd ring_in}]
set_input_delay -clock clk_core -max 20.0 $ring_inputs
set_input_delay -clock clk_core -min 0.0 $ring_inputs
set_output_delay -clock clk_core -max 20.0 [get_ports ring_out]
set_output_delay -clock clk_core -min 0.0 [get_ports ring_out]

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

# Reset pins
# rst_n and ring_rst_n are asynchronous and still reach the first stages of
# the reset synchronizers, whose outputs test_mode overrides. Their paths
# are bounded to one func clk_core period, as in func and shift.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
