chan-f1: first full run of fce_chan at the frozen outline
=========================================================

The partition at its frozen outline (1,012.80 by 1,013.04 um), with the
scan chain stitched after global placement, taken through clock tree,
global and detailed routing, fill, extraction and GDS
(``make chan-gds``, 8 to 10 cores), then ``signoff run
signoff/fce_chan.toml`` in full (6 jobs, 27 minutes).

The flow: one chain of 3,350 flops ordered ``clk_d4`` (90), ``rclk``
(129), ``clk_core`` (3,131) with two lockup latches; clock tree as in run
chan-c2 with ``clk_d4`` delayed to ``clk_core``'s mean latency; global
route without overflow (setup +0.049 ns, hold repaired with a 0.05 ns
margin); detailed route 0 violations after 5 iterations (16 minutes), 4
antenna violations repaired after it. The first attempt placed fillers
before detailed routing; its antenna repair then found no room for the
diodes and stopped (DPL-0036) after 19 minutes, so fillers now go in after
routing.

Sign-off (slow, typical and fast corners, both modes), from
``build/signoff/fce_chan/report.json``::

  drc_violations 0   router_violations 0   ir_drop_pct 0.066   power_mw 9.06
  placed_cells 21219   utilisation_pct 57.4   wire_length_um 1192284
  setup_slack_func_slow_1p08V_125C_ns -2.485   hold_slack_func_fast_1p32V_m40C_ns -0.077
  setup_slack_shift_slow_1p08V_125C_ns +7.882  hold_slack_shift_slow_1p08V_125C_ns -0.434

Passed: design, size, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, gatesim, equiv (scan_en held at 0), rtl, crossings,
corners, parasitics, clocks, constrained, exceptions, bench, coverage,
mutants. Failed, each with its cause and the change for the next run:

====================================================== ===================================================
miss                                                   cause and change
====================================================== ===================================================
func setup -2.485 ns, ``scan_lockup_0/Q`` to           the chain passed from ``rclk`` into ``clk_core``,
``u_ring.held[10]/SCD``                                and sign-off times the scan data pin in func under
                                                       the rclk-to-clk_core bound. Groups on ``rclk`` now
                                                       come last, so the lockup into them is clocked by
                                                       ``clk_core`` (``SCAN_LAST``)
shift hold -0.434 ns, 23 endpoints, e.g.               in shift ``rclk`` carries ``clk_core`` and its tree
``u_ring.held[17]`` to ``u_ring.cfg_drain``            was 0.8 ns earlier. ``rclk`` is now delayed to
                                                       ``clk_core``'s mean latency like ``clk_d4``
shift output hold -0.016 ns at ``ring_out`` (fast)     the same early ``rclk`` tree
func hold -0.077 ns (fast), SRAM ``A_DIN``             extraction read 0.13 ns less than the flow's
                                                       estimate; hold margin 0.05 raised to 0.15 ns
``scan_out`` meets logic with no buffer                the chain's last flop drove the port; the stitcher
                                                       now puts a buffer of its own before the port
``test_mode`` unread                                   by design (the top gates ``scan_out``); listed
                                                       under ``[[allow]]``
no port budget for ``scan_in``, ``scan_out`` in func   added to ``signoff/fce_chan.toml`` as in the SDC
====================================================== ===================================================

Not checked here: density (a partition's GDS is filled at the chip), and
the partition's own clock figures per instance, which need the top.
