chan-p3: shared tie cells
=========================

In chan-p2, 3,191 of the 20,704 placed cells were tie cells. Every
flip-flop of the kit has a RESET_B pin, so each flop without a reset has it
tied high, and the floorplan's tie repair gives every tied pin a cell of its
own. This takes 15% of the cell count and 23,000 um2 for no function.

We added a hook after global placement (``flow/lib/ties.tcl``) that merges
ties of one kind lying within a 40 um square, so that one tie serves up to
eight pins, and the resizer and detailed placement follow as before. The
RTL was the same as in chan-p2 except for changes in the lookup.

============================ ========= =========
                             chan-p2   chan-p3
============================ ========= =========
placed standard cells          20,704    18,162
tie cells                       3,191       627
buffers                         2,094     2,115
utilization (cells + SRAMs)     57.3%       55%
clk_core setup (ns)            +0.398    +0.589
clk_d4 setup (ns)              +7.613    +7.655
rclk setup (ns)                +5.771    +5.975
============================ ========= =========

The log line of the hook::

  source /work/main/flow/lib/ties.tcl
  Merged ties: 2564 removed

Slack is from the placement estimate with ideal clocks at the slow corner.
Hold (-0.066 ns at the fast corner, ideal clocks) is left to the clock tree
stage. At 55% the block is above the 52% that fixes its outline, which at
the present area would be about 990 um square.

.. image:: chan-p3.png

Grey: standard cells. Blue: SRAMs with their Metal5 stripes. Red: the
partition's TopMetal1 supply straps, which are its pins.
