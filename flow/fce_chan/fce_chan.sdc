# Channel partition constraints

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets
# func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Views
# The Liberty views are written with hand_off_views set to 1 (as a Tcl or an
# environment variable HAND_OFF_VIEWS), which leaves out the driving cells.
# write_timing_model would otherwise count the driver into every arc.
if {![info exists ::hand_off_views]} {
    set ::hand_off_views [expr {[info exists ::env(HAND_OFF_VIEWS)]
        && [string is true -strict $::env(HAND_OFF_VIEWS)]}]
}

# Clocks
if {$mode eq "shift"} {
    # The bypass muxes at the top hand clk_core to the clk_d4 and rclk nets
    # in shift, so one 25 MHz clock enters on all three ports.
    create_clock -name clk_core -period 40.0 [get_ports {clk_core clk_d4 rclk}]
    set d4_clock clk_core
    set ring_clock clk_core
} else {
    create_clock -name clk_core -period 7.14 [get_ports clk_core]

    # clk_d4 is divided at the top, where its edges leave the generator with
    # clk_core edges. Here it is a clock of its own on its port, rising at 0,
    # so that the record hand-off to clk_core is timed in the default
    # one-edge relationship.
    create_clock -name clk_d4 -period 28.56 -waveform {0 14.28} [get_ports clk_d4]

    create_clock -name rclk -period 50.0 [get_ports rclk]
    set d4_clock clk_d4
    set ring_clock rclk
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Pin-to-pin budget between clk_core and clk_d4
# The top delivers the two clocks on separate branches and matches their
# pins to within 0.15 ns once extracted, and the registers here see that
# skew on every hand-off between the two domains. Run chip-f8's north
# partitions had clk_core 0.14 ns behind clk_d4, and flat fast-corner hold
# on the clk_d4 to clk_core records failed by 0.116 ns against this block's
# own +0.014 ns. The budget is added to the uncertainty of both crossings.
# In shift the two ports carry one clock and this has no effect, but the
# same paths keep the margin that func gave them.
if {$mode eq "func"} {
    set pin_skew_budget 0.15
    foreach {from to} {clk_d4 clk_core clk_core clk_d4} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
            -setup [expr {0.2 + $pin_skew_budget}]
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
            -hold [expr {0.05 + $pin_skew_budget}]
    }
}

# Scan enable held by mode
# scan_en is high in shift, where it also opens every clock gate through its
# test enable, and low in func. test_mode is not read in the partition.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the top
if {!$::hand_off_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# Port budgets
# They count from the mean clock arrival at the partition's registers, which
# the top's tree is balanced to.
set core [at_mean_arrival clk_core]
set d4 [at_mean_arrival $d4_clock]
set ring [at_mean_arrival $ring_clock]

# Pool port
set requests [get_ports {req_valid req_op* req_addr* req_data*}]
set_output_delay {*}$core -max 4.3 $requests
set_output_delay {*}$core -min 0.0 $requests

set responses [get_ports {rsp_valid rsp_data* req_credit pool_empty spill_busy}]
set_input_delay {*}$core -max 3.6 $responses
set_input_delay {*}$core -min 0.0 $responses

# Resets
set core_resets [get_ports {core_rst_n ring_core_rst_n}]
set_input_delay {*}$core -max 2.0 $core_resets
set_input_delay {*}$core -min 0.0 $core_resets
set_input_delay {*}$d4 -max 2.0 [get_ports d4_rst_n]
set_input_delay {*}$d4 -min 0.0 [get_ports d4_rst_n]
set_input_delay {*}$ring -max 2.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Fail port
set fail [get_ports {fail_data* fail_frame}]
set_input_delay {*}$d4 -max 20.0 $fail
set_input_delay {*}$d4 -min 2.0 $fail

# Ring
set ring_inputs [get_ports {ring_en ring_upd ring_in}]
set_input_delay {*}$ring -max 26.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 31.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Test pins
# The chain takes the rclk flops last (see the scan stitcher), so in func
# scan_out carries an rclk register and is timed against rclk; the top
# reads it only in shift, where all three clock ports carry clk_core, and
# gates it with test_mode. Timed against clk_core, it would be an
# unsynchronized crossing out of rclk (run chan-f3).
set scan_inputs [get_ports {scan_en scan_in test_mode}]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 20.0 $scan_inputs
    set_output_delay {*}$core -max 31.0 [get_ports scan_out]
    set_output_delay {*}$core -min 0.0 [get_ports scan_out]
} else {
    set_input_delay {*}$core -max 3.6 $scan_inputs
    set_output_delay {*}$ring -max 4.3 [get_ports scan_out]
    set_output_delay {*}$ring -min 0.0 [get_ports scan_out]
}
set_input_delay {*}$core -min 0.0 $scan_inputs

# Ring crossings
# rclk is asynchronous to clk_core, and only exists in func. Sign-off
# checks no hold between the two in func. The flow keeps that hold check,
# since in shift and capture all three ports carry clk_core and these paths
# then need hold like any other: with it the flow's hold repair gives them
# its margin. Flat timing read -0.053 ns (fast, shift) from u_ring.held
# into u_ring.cfg_drain inside u_chan0 in run chip-g3, where the partition
# alone, with ideal ports, signed off. Between these two periods the
# tightest hold is that of one shared edge.
set signing_off [info exists ::env(SIGNOFF_MODE)]
if {$mode eq "func"} {
    # Update and capture toggles and the held configuration into clk_core,
    # bounded to one clk_core period so that the held bits settle well
    # before the synchronized toggle loads them.
    set_max_delay 7.14 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk_core]

    # No hold check between asynchronous clocks (at sign-off)
    if {$signing_off} {
        set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk_core]
    }

    # Acknowledge and status snapshot into rclk, bounded to one clk_core
    # period, far less than the rclk cycles that the ring waits for the
    # synchronized acknowledge.
    set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rclk]

    # No hold check between asynchronous clocks (at sign-off)
    if {$signing_off} {
        set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rclk]
    }
}
