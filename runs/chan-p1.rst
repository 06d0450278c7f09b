chan-p1: first fce_chan placement
=================================

The first synthesis of the channel partition with ``PEND_DEPTH`` = 32, taken
through floorplan and placement at 7.14 ns with both corners loaded. Scan
flip-flops were in from the floorplan, the clock gates stayed as
instantiated and ABC mapped with the area script.

Cell count
----------

Synthesis (Yosys stat over the whole hierarchy):

========================== =======
standard cells              17,955
without buffers and ties    16,286
buffers                      1,659
flip-flops                   3,058
clock gates                     55
========================== =======

Synthesizing the same RTL at ``PEND_DEPTH`` 16 and 48 gave 13,787 and
18,656 cells without buffers and ties (15,192 and 20,621 with them), so a
queue entry costs about 156 cells, or about 170 with synthesis buffers.

The placed netlist held 22,253 standard cells. 3,191 of them were tie cells
from the floorplan's tie repair, which gives each pin its own tie, and most
of those hold the RESET_B pin of a flip-flop that has no reset. Repair added
2,304 buffers for fanout, mostly on scan_en and on Q nets that gained the
scan pin.

Timing
------

=========== ============ ==========
clock       setup (ns)   failing
=========== ============ ==========
clk_core    -0.951       4
clk_d4      24.025       0
rclk         5.876       0
=========== ============ ==========

All four failing endpoints ended one path of 37 cells::

  u_lookup/g_slot[0].u_slot/known[1]$_DFFE_PN0P_/Q
    -> slot hit logic (16 cells, 2.96 ns)
    -> u_lookup merge and counter carry (21 cells, 4.4 ns)
    -> u_lookup/processed_pending[0..2], u_lookup/ev_processed

Wire load added under 1 ns to it (two 0.4 to 0.5 ns nor2_1 stages into long
nets). It is an RTL depth problem and went to the RTL owner. The next RTL
(chan-p2) ended it.

Run time was 10.7 minutes on 8 threads for synthesis to placement, 7.5 of
them in routability-driven global placement.
