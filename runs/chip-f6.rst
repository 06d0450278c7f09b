chip-f6: the top with the flow's hold view corrected, repair after routing
========================================================================

Run chip-f5's placement again from the clock step (``make
chip-signoff-gds``, 14 threads), with three changes of the flow:

- the lockup latch ``scan_lockup_1`` moves off the trunk's end
  (``clk_core_in``) to the nearest leaf of the top's clk_core register
  tree;
- hold from clk_core into clk_d2 and clk_d4 is left to sign-off in the
  flow's sessions, which hold both corners and read it 1.5 ns short;
- global routing makes no repair of its own (second attempt, below), and
  the repair after detailed routing (``route_post.tcl``) repairs hold as
  well.

Clock step
----------

- ``scan_lockup_1/GATE_N`` moved from ``net4711`` (1,026 um from its
  driver) to ``clknet_leaf_3_clk_core_tree_regs`` (118 um); the placement
  repair buffer ``wire4712`` went with it. At the estimate its slew is
  37 ps (202 ps at the typical corner in run chip-f2).
- Hold repair of the clock step now ends within its margin::

    Found 1391 endpoints with hold violations.
    final | 998 buffers | +0.5% area | WNS 0.150

  (run chip-f5: 15 buffers, stopped at -1.504 ns on the divided clocks'
  two-corner reading). Most of the buffers are on scan data inputs of the
  pool, which the flow times with the scan enable free; the worst was
  ``u_clkgen.reset_age[3]/SCD`` at -1.607 ns, behind ``div2_q``, which
  stays on the trunk while the generator's other registers move to their
  delay branch.

Global route, first attempt (stopped)
-------------------------------------

Global routing itself ended without overflow (6 min 25 s). Its hold
repair then chased -2.011 ns at 463 partition inputs (``u_chan0/core_rst_n``,
``u_chan0/rsp_data[*]``), TNS -434 ns, and after 470 rounds stood at
-1.335 ns. A probe on the same tree read the cause: with global-route
parasitics the one buf_16 leaf that drives all four partitions'
``clk_core`` pins (1,102 um of Metal2 and 245 um of Metal3 up and down the
vertical channel) takes 2.194 ns at the fast corner, against 0.476 ns at
the placement estimate, so the pins read 4.04 ns (fast) and 7.14 ns (slow).
Run chip-f2's extracted layout puts them near 4.0 ns slow. The run was
stopped, and global routing now makes no repair (``SKIP_INCREMENTAL_REPAIR``).

Global and detailed route, second attempt
-----------------------------------------

- Global route: no overflow, 6 min 26 s, 2,799,136 um.
- Detailed route: 0 violations after its iterations, 1,559 s.
- Repair after detailed routing, on the extracted layout::

    ECO before repair: worst slack max -2.545, min -0.419, tns max -289.362
    ECO before repair: slew violations 745, capacitance violations 109
    ECO after repair, with placement estimates for changed nets:
      worst slack max -0.834, min 0.033, tns max -15.890
      slew violations 253, capacitance violations 96

- The partitions' clock pins once extracted (slow, fast)::

    u_chan0/clk_core 5.080  2.367    u_chan0/clk_d4 4.183  1.523
    u_chan1/clk_core 5.019  2.314    u_chan1/clk_d4 4.146  1.498

  clk_d4 arrives 0.897 ns (slow) and 0.844 ns (fast) ahead of clk_core,
  where the clock step had matched them at the placement estimate with a
  lead of 0.47 ns, taken from run chip-f2's structure. With the
  partition's own 1.47 ns, 5.08 ns at the pin also breaks the 6.0 ns
  insertion limit.

- Legalizing the repair's new and resized cells around their locked
  neighbours moved 1,000 cells, up to 313 um (average 2.0 um). The
  incremental global route after it disabled the clock nets' non-default
  rules to reduce congestion and had not ended 80 minutes later; the run
  was stopped there, with no routed database written.

What it decided
---------------

- The partitions' clock pins: a probe on this run's tree, with one buf_16
  a side from each mux to the partitions' clk_core and clk_d4 pins and
  delay cells ahead of the clk_core buffers, reads at the placement
  estimate (slow, fast)::

    u_chan0 clk_core 4.301 1.785   clk_d4 4.279 1.708
    u_chan1 clk_core 4.297 1.782   clk_d4 4.175 1.713

  and with global-route parasitics::

    u_chan0 clk_core 4.554 1.840   clk_d4 4.761 1.838
    u_chan1 clk_core 4.591 1.872   clk_d4 4.591 1.792

  so the global route estimate no longer runs away on the partitions'
  clock, and its worst hold reads -0.96 ns (``u_pool/rsp_valid[1]``)
  before repair. A copy of clk_core's own six-level branch for clk_d4
  (tried first on the same tree) arrived 0.69 ns (slow) and 0.27 ns (fast)
  behind clk_core, the clk_d4 mux being that much later than the clk_core
  mux, and was dropped.
- Global routing repairs again (run chip-f7), and the repair after
  detailed routing routes on past congestion (``-allow_congestion``, 30
  rounds).
