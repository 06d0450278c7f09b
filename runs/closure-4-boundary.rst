Closure 4: the partition's clock pin budget
===========================================

Cause. Once extracted, run chip-f8's north partitions had their
``clk_core`` pins 0.14 ns behind their ``clk_d4`` pins, and the
partition's own hold margin on the ``clk_d4`` to ``clk_core`` records was
+0.014 ns at the fast corner, so flat fast hold failed by -0.116 ns inside
``u_chan0`` and ``u_chan2`` (-0.111 ns in the rebuild of run chip-f9).

Fix, on both sides:

- The partition is closed against a pin-to-pin budget of 0.15 ns between
  its ``clk_core`` and ``clk_d4`` ports: its SDC adds the budget to the
  uncertainty of both crossings, and it was signed off again (run
  chan-f5, SIGNOFF PASS, and its release run).
- The top matches the two pins with its direct branches; the repair after
  routing prints the extracted arrivals, which now stay inside the
  budget. Finer delay steps were not needed.

Pin arrivals after repair (run chip-g2, extracted, ns)::

    ECO after repair and routing: u_chan0/clk_core arrival 2.927 ns late, 1.113 ns early
    ECO after repair and routing: u_chan0/clk_d4 arrival 2.876 ns late, 1.065 ns early

===================================================  ===========  ===========
figure                                               chip-f9      chip-g2
===================================================  ===========  ===========
north pins, clk_core behind clk_d4 (slow / fast)     0.124/0.078  0.051/0.048
flat fast hold at the crossing, u_chan0 and u_chan2  -0.111       met
flat fast hold inside u_chan0 and u_chan2 (worst)    -0.111       -0.007
crossing skew clk_d4 to clk_core, slow               0.309        0.192
===================================================  ===========  ===========

What is left: -0.007 ns of flat fast hold at ``u_bank0``'s write data
inside ``u_chan0`` and ``u_chan2``, a path inside one clock that the
partition alone signs off at +0.006 ns; flat timing reads a block's hold
a few ps worse than the block alone. The partition needs that margin in
its own flow (a hold margin on the SRAM inputs). In shift the ``rclk``
and ``clk_core`` ports carry one clock, and the partition's SDC gives
their pins no budget; the flat shift hold passes there in run chip-g2.
