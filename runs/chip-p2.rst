chip-p2: setup repair at placement
==================================

The first placement of the top (chip-p1) read -2.820 ns on ``clk_core`` at
the slow corner in func, with 206 failing endpoints, and -0.467 ns on
``spill_clk``. Timing-driven global placement had stopped on the top with
``RSZ-2008`` (wire step options empty) while rebuffering a long net from the
pads, so chip-p1 placed without it, and the flow does no timing repair
before the clock tree.

The failing paths were not deep. The worst ran 22 cells from a pool port
buffer's ``head_valid`` into ``u_spill.g_port[1].busy`` and lost 1.8 ns in
one cell::

  1 0.260 2.407 1.763 8.560 v _1137_/Y (sg13g2_nand2_1)

(fanout, load in pF, slew, delay, arrival). The next, from
``u_pool/u_alloc.return_line[0]`` into bank 3's ``A_WEN``, lost 2.0 ns in a
``nor4_1`` driving 0.096 pF. Weak cells on nets that cross the 400 um gap
between the pool banks make up most of the loss.

We added ``repair_timing -setup`` after the resizer in the placement step of
both levels (``flow/lib/place_repair.tcl``), with ideal clocks, ahead of
detailed placement. On the partition it finds nothing to do.

================== ============ ============
func, slow corner  chip-p1      chip-p2
================== ============ ============
clk_core setup     -2.820 (206) +0.004 (0)
clk_d2 setup       +2.577       +2.572
clk_d4 setup       +5.790       +5.790
spill_clk setup    -0.467 (3)   +0.070
rclk setup         +5.113       +5.113
================== ============ ============

Repair resized 33 cells, added 25 buffers and removed 6, and the resizer
step grew from 40 to 64 seconds. In shift every clock had at least 5.0 ns in
both runs. Hold (-0.255 ns at the fast corner) waits for the clock tree.
