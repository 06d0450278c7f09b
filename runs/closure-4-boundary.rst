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

Runs chan-f6 to chip-g5
-----------------------

Flat timing of run chip-g3 still failed inside ``u_chan0`` and ``u_chan2``
at the fast corner: -0.021 ns (func) at ``u_bank0``'s write data and
-0.053 ns (shift) from ``u_ring.held`` into ``u_ring.cfg_drain``.

- Run chan-f6: a hold margin of 0.25 ns for the whole partition. It put
  hold cells on 5,556 endpoints (3,754 cells against 1,385) and sign-off
  failed setup by -0.021 ns into ``u_bank1``'s A_DIN[57]; the margin went
  back to 0.15 ns (``runs/chan-f6.rst``).
- Run chan-f7: the flow keeps the hold check between ``rclk`` and
  ``clk_core``, which sign-off's func mode holds asynchronous, so that the
  ring paths that shift and capture clock from one edge get the flow's
  margin. SIGNOFF PASS (``runs/chan-f7.rst``).
- Cause of the func miss, read in run chip-g3's flat timing: the launching
  register hangs on the partition's macro tree and the SRAM's clock on its
  register tree, two roots on the clk_core port net. At the north pins,
  driven over 500 um of the vertical channel, the slow edge set the two
  roots 31 ps further apart than at the south pins (clock skew on the
  path 0.301 ns in ``u_chan0``, 0.270 ns in ``u_chan1``).
- Run chip-g5: each side's branch ends in a buf_16 between its two pins,
  for clk_core and clk_d4 alike, so that the long wire drives one buffer
  input on each branch. The wire from the pin buffer to the partition's
  first cells is 0.033 ns (run chip-g3: 0.202 ns at the north pins), and
  the north pair arrives 0.095 ns apart (slow), inside the budget.

=================================================  ========  ========
figure (flat timing)                               chip-g3   chip-g5
=================================================  ========  ========
north pins, clk_core behind clk_d4, slow / fast    0.146 /   0.095 /
                                                   0.124     0.077
func fast hold inside u_chan0                      -0.021    +0.010
shift fast hold inside u_chan0                     -0.053    +0.010
crossing clk_d4 to clk_core inside u_chan0, slow   0.292     0.206
=================================================  ========  ========

The partition alone keeps +0.007 ns of fast hold at ``u_bank0``'s write
data (run chan-f7), so flat timing there is met by little; a margin for
the SRAM data pins alone, set against their setup, is the partition's
next step.

