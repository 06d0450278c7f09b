chip-f4: the top with repair after detailed routing
===================================================

The top on run chan-f4's views, rebuilt from the clock tree
(``make chip-signoff-gds``, 8 cores to global route, 14 from there), then
``signoff run signoff/fce_chip.toml``, ``make flat-timing`` and
``make scan-shift``.

What changed since run chip-f2, and why:

- Clock tree (``cts_post.tcl``): each pair of partition ``clk_d4`` pins
  gets a ``buf_16`` of its own on the d4 mux's net (the tree builder had
  run them through four ``buf_16`` up the channel and back), trimmed with
  delay cells to lead ``clk_core`` by 0.47 ns at the placement estimate,
  the estimate's bias against extraction measured on run chip-f2, so that
  the two meet at the pins once extracted. The generator's 13 registers
  move behind a delay branch of their own to the top's ``clk_core``
  latency (the dividers stay on the trunk). A delay cell at a tree's root
  drives a ``buf_16`` beside it: in run chip-f2 the ``rclk`` root's delay
  cell drove 261 fF alone and put the top's ``rclk`` registers 1.4 ns late
  in shift.
- Global route goes on past one pad net: ``u_pad_fail1_frame.p2c`` ran
  inside the pad ring over 50 tiles, one track each, with the west core
  margin full; the detailed router's violations decide.
- Detailed route is followed, in the router's session, by extraction,
  repair of slew, capacitance and setup against the extracted parasitics,
  legalization of the changed cells and routing of the changes
  (``route_post.tcl``). A separate session cannot route on: on run
  chip-f3's database the router refused its own wires at off-grid SRAM,
  partition and pad pins when it read them back (DRT-1010, 38 to 48 more
  nets at each attempt), and with all such nets' wires taken out it
  started from 236,000 violations.
- A first try of this run kept a lead of ``clk_d4`` at the partition pins
  (0.45 ns after extraction) to narrow the partitions' crossing skew at the
  slow corner. Flat timing of run chip-f2, once it put the antenna diodes
  back, read func fast hold -0.159 ns on ``clk_d4`` to ``clk_core`` paths
  inside three partitions; a lead would deepen that, and the partitions'
  views do not hold those paths, so the top matches the pins instead. That
  try was stopped at global route.

Clock tree (24 min, 8 threads), from the stage's log::

  rclk_branch: 2 delay cells, -0.095 ns ahead, was 1.446 ns.
  u_chan0_clk_d4: 1 delay cells; clk_d4 0.450 ns ahead of clk_core at the pin
  u_chan1_clk_d4: 1 delay cells; 0.377 ns ahead
  u_chan2_clk_d4: 2 delay cells; 0.472 ns ahead
  u_chan3_clk_d4: 2 delay cells; 0.437 ns ahead (target 0.47 at the estimate)
  clk_generator: 6 delay cells, 0.047 ns ahead, was 2.822 ns.
  Generator registers at 4.744 ns, the top's clk_core registers at 4.776 ns.
  rclk mean latency 4.417 ns (run chip-f2: 3.412), clk_d2 5.622 ns
  scan_lockup_1/GATE_N stays on net4711, 1026 um away: not a tree's leaf.

Read again in a session with the slow corner alone, the partitions' pins
gave ``clk_core`` 4.898 to 4.915 ns and ``clk_d4`` 4.327 to 4.477 ns
(gap 0.43 to 0.58 ns at the placement estimate, about -0.04 to +0.11 ns
expected once extracted, from run chip-f2's bias). The lockup latch's
clock stays where placement's repair put it: the wire was buffered before
the tree existed, so the far-pin step does not see a leaf.

The tree after the clock step (fillers not yet placed):

.. image:: chip-f4.png

Global route did not finish. With 14 threads it ended its 30 rounds with
50 tiles over, all on ``u_pad_fail1_frame.p2c`` (the pad sits on the west
side in the top strip, at y = 2,688 um, and the pin on u_chan1's west
edge near y = 1,278 um, so the net runs the length of the west margin,
which the partitions' west pad nets fill), and went on by
``-allow_congestion``. Repair of slew and capacitance took 459 s. Hold
repair then chased ``u_spill.u_fifo_lo/u_macro/B_REN`` at -1.635 ns, the
reading that two corners in one session give at the spill's ``clk_d2``
registers, and every hold buffer started an incremental global route that
ran its overflow rounds again on the pad net: after 310 passes and 30
minutes without a line of progress the run was stopped. A fix needs the
pad net's route (the pad order of ``pads.tcl`` puts u_chan1's frame pad
1,400 um from its pin) or a hold repair that does not read the mixed
corner; neither is in this run.

Repair after detailed routing, trials on run chip-f3's database:

- In a session of its own (the first form of the step): extraction,
  ``repair_design`` and ``repair_timing -setup`` took setup from -2.904 to
  -0.883 ns at the slow corner by their own estimate, and slew misses from
  113 to 59, capacitance from 70 to 44 (39 buffers, 22 resized cells,
  136 cells sized up for setup). The detailed router then refused the
  database's wires (DRT-1010), and with the wires of the 1,646 nets at
  SRAM, partition and pad pins taken out its first round ended at
  236,069 violations; stopped.
- In the router's session, after one router round (a check of the step's
  commands, not of its result): the repair ran (-3.000 to -0.988 ns by its
  estimate, slew 113 to 59), legalization and the incremental global
  route passed, and the router started on the changes without refusing a
  wire. The routing itself was not carried to the end.

The figures of this run's row in ``runs.csv`` are the slow-corner summary
of ``make chip-report REPORT_STAGE=4_cts`` (placement estimate, ideal
wires for the pads): ``clk_d4``'s -3.791 ns is the delay chain of
``scan_in[4]`` into ``u_rstgen.u_d4_reset.stage1``'s scan input, which the
clock step sized in its session of two corners.
