chip-p6: the top after the spill output clear
=============================================

The four-state reset simulation showed that the spill outputs could keep
their power-up state, and the clock generator gained a register that
clears them asynchronously in a long reset (see the specification's
Clocks section). That turns the spill serializer and output registers into
flip-flops with an asynchronous clear, and the dividers now restart one
edge later. We placed the top again on the partition views of chan-p7.

==================== =========== ===========
                     chip-p5     chip-p6
==================== =========== ===========
placed cells          11,455      11,156
clk_core setup (ns)   -0.051      -0.035
spill_clk setup (ns)  +0.083      -0.010
shift setup (ns)      +4.992      +4.903
==================== =========== ===========

The worst clk_core path now starts at the allocator's returned line and
ends at a bank's read flag, 22 cells. The spill output path is two cells,
a flip-flop and the 16 mA pad into 5 pF::

  -0.010   2  u_spill.spill_valid$_DFF_PN0_/Q   spill_valid
     0.655 ^ u_spill.spill_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     3.995 ^ u_pad_spill_valid.u_cell/pad (sg13g2_IOPadOut16mA)

It is judged here against the constraints' stand-in latency of 3.4 ns for
the forwarded spill_clk, with ideal clocks, so it stays open until the
clock tree places the inverter and the output registers on one branch.
The path lost 0.09 ns against chip-p5, where these registers had no
asynchronous clear. Both figures are within the 5% bound at
placement. ``make check-floorplan-chip`` passed 36 of 36.

.. image:: chip-p6.png
