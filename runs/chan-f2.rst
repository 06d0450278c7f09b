chan-f2: fce_chan with the fixes of run chan-f1
===============================================

Run chan-f1's flow with four changes (``make chan-gds`` from placement,
10 cores, then ``signoff run signoff/fce_chan.toml`` in full):

- the chain takes the ``rclk`` group last (``SCAN_LAST = rclk*``):
  ``clk_d4`` (90), ``clk_core`` (3,131), ``rclk`` (129), so the lockup into
  ``rclk`` is clocked by ``clk_core``;
- ``rclk`` is delayed at its port to ``clk_core``'s mean latency, as
  ``clk_d4`` is. The delay cells are now chosen one at a time by trial:
  ``clk_d4`` 0.731 ns ahead before, 0.030 after one ``dlygate4sd3``;
  ``rclk`` 0.750 before, 0.054 after one ``dlygate4sd2`` (mean latencies
  1.633, 1.603 and 1.578 ns in the flow's estimate);
- hold margin 0.15 ns (1,417 hold buffers at the tree, 65 at global route);
- a buffer of its own before ``scan_out``, and ``pool_empty`` moved to the
  end of the pool row (this last change fixed nothing; run chip-f1 has the
  cause of the top's access error).

Global route without overflow, setup +0.023 ns after its repair; detailed
route 0 violations, 3 antenna violations repaired after it. Sign-off::

  setup_slack_func_slow_1p08V_125C_ns   +0.520   hold_slack_func_fast_1p32V_m40C_ns   +0.037
  setup_slack_shift_slow_1p08V_125C_ns  +7.935   hold_slack_shift_fast_1p32V_m40C_ns  +0.037
  clock_latency_ns 1.473   clock_skew_ns 0.197   port_skew_ns 0.141
  drc_violations 0   router_violations 0   ir_drop_pct 0.076   power_mw 8.87
  placed_cells 22185   utilisation_pct 58.9

Every check passed but two, both about the scan chain's ends:

- crossings: the chain now ends on ``u_ring.update_toggle``, the source of
  the update synchronizer, so that source also reaches ``scan_out``. The
  stitcher keeps synchronizer first stages off the ends, and must keep
  crossing sources off them too.
- electrical (port buffers): ``scan_in`` meets the first flop and its port
  diode with no buffer between. The stitcher buffers ``scan_out`` and must
  buffer ``scan_in`` the same way.

Both need a run from placement and stand in ``signoff/pending``. A second
full run with that list (4 jobs, 32 minutes) ended::

  SIGNOFF OPEN fce_chan (not signed off): 27 passed; open: crossings, electrical

and ``--record`` wrote ``runs/signoff.csv`` from the first. The
shift simulation (``make scan-shift``) passes on this netlist: one chain
of 3,350 flops, the stitcher's order, 3,470 cycles checked, and the
spoiled copy fails.
