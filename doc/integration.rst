Dezful-FCE integration notes
============================

Dezful-FCE is a die of 2,856 by 3,446 um in IHP SG13G2 with one ring of
114 pads from the kit's I/O library: 86 signal pads and 28 supply pads.
The core runs at 1.2 V and the I/O cells at 3.3 V. The four channel
partitions sit in a 2x2 array with the top's logic in a strip north of
them, and each site's fail pins are on the west or east edge beside its
partition. The GDS for the foundry is ``fce_chip_finished.gds``, which
``make chip-signoff-gds`` writes with the seal ring and the density fill.
What is seen at the pins, and their timing, is given in *Dezful-FCE
interface*, and the behaviour behind them in *Dezful-FCE specification*.

Pads
----

The floorplan spreads the pads of each edge evenly between the corner
cells, in the order of the tables below, and rounds each position down to
the micron. An I/O cell is 80 um wide and 180 um deep. Its 70 by 70 um
bond pad lies between 70 and 140 um from the die edge, centred on the cell
along the edge, so every bond pad centre is 105 um from its edge: x =
105 um on the west edge, x = 2,751 um on the east, y = 105 um on the south
and y = 3,341 um on the north. The tables give the centre along the edge,
measured from the die's south-west corner. Pads follow each other about
87.5 um apart on the west edge, 90.2 um on the east, 85.0 um on the north
and 88.3 um on the south. As a check on these figures, the floorplan
check of run chip-f5 found the middle of each channel's eleven fail pads
at y = 892 um (channel 1) and 2,291 um (channel 0), as the west table
gives.

Output pads drive 16 mA on the forwarded clocks and the spill port and
4 mA on ``ring_out`` and ``scan_out``. Every other signal pad is an
input.

West edge, south to north
^^^^^^^^^^^^^^^^^^^^^^^^^

==== ================= =================== ======
slot pad               cell                y (um)
==== ================= =================== ======
1    ``clk_core``      sg13g2_IOPadIn      367
2    ``fail1_data[0]`` sg13g2_IOPadIn      454
3    ``fail1_data[1]`` sg13g2_IOPadIn      542
4    ``fail1_data[2]`` sg13g2_IOPadIn      629
5    ``fail1_data[3]`` sg13g2_IOPadIn      717
6    ``fail1_data[4]`` sg13g2_IOPadIn      804
7    ``fail1_data[5]`` sg13g2_IOPadIn      892
8    ``fail1_data[6]`` sg13g2_IOPadIn      979
9    ``fail1_data[7]`` sg13g2_IOPadIn      1067
10   ``fail1_data[8]`` sg13g2_IOPadIn      1154
11   ``fail1_data[9]`` sg13g2_IOPadIn      1242
12   ``fail1_frame``   sg13g2_IOPadIn      1329
13   VDD               sg13g2_IOPadVdd     1416
14   VSS               sg13g2_IOPadVss     1504
15   IOVDD             sg13g2_IOPadIOVdd   1591
16   IOVSS             sg13g2_IOPadIOVss   1679
17   ``fmt_clk_w``     sg13g2_IOPadOut16mA 1766
18   ``fail0_data[0]`` sg13g2_IOPadIn      1854
19   ``fail0_data[1]`` sg13g2_IOPadIn      1941
20   ``fail0_data[2]`` sg13g2_IOPadIn      2029
21   ``fail0_data[3]`` sg13g2_IOPadIn      2116
22   ``fail0_data[4]`` sg13g2_IOPadIn      2204
23   ``fail0_data[5]`` sg13g2_IOPadIn      2291
24   ``fail0_data[6]`` sg13g2_IOPadIn      2378
25   ``fail0_data[7]`` sg13g2_IOPadIn      2466
26   ``fail0_data[8]`` sg13g2_IOPadIn      2553
27   ``fail0_data[9]`` sg13g2_IOPadIn      2641
28   ``fail0_frame``   sg13g2_IOPadIn      2728
29   VDD               sg13g2_IOPadVdd     2816
30   VSS               sg13g2_IOPadVss     2903
31   IOVDD             sg13g2_IOPadIOVdd   2991
32   IOVSS             sg13g2_IOPadIOVss   3078
==== ================= =================== ======

East edge, south to north
^^^^^^^^^^^^^^^^^^^^^^^^^

==== ================= =================== ======
slot pad               cell                y (um)
==== ================= =================== ======
1    ``fail3_data[0]`` sg13g2_IOPadIn      370
2    ``fail3_data[1]`` sg13g2_IOPadIn      460
3    ``fail3_data[2]`` sg13g2_IOPadIn      550
4    ``fail3_data[3]`` sg13g2_IOPadIn      640
5    ``fail3_data[4]`` sg13g2_IOPadIn      730
6    ``fail3_data[5]`` sg13g2_IOPadIn      821
7    ``fail3_data[6]`` sg13g2_IOPadIn      911
8    ``fail3_data[7]`` sg13g2_IOPadIn      1001
9    ``fail3_data[8]`` sg13g2_IOPadIn      1091
10   ``fail3_data[9]`` sg13g2_IOPadIn      1181
11   ``fail3_frame``   sg13g2_IOPadIn      1272
12   VDD               sg13g2_IOPadVdd     1362
13   VSS               sg13g2_IOPadVss     1452
14   IOVDD             sg13g2_IOPadIOVdd   1542
15   IOVSS             sg13g2_IOPadIOVss   1632
16   ``fmt_clk_e``     sg13g2_IOPadOut16mA 1723
17   ``fail2_data[0]`` sg13g2_IOPadIn      1813
18   ``fail2_data[1]`` sg13g2_IOPadIn      1903
19   ``fail2_data[2]`` sg13g2_IOPadIn      1993
20   ``fail2_data[3]`` sg13g2_IOPadIn      2083
21   ``fail2_data[4]`` sg13g2_IOPadIn      2173
22   ``fail2_data[5]`` sg13g2_IOPadIn      2264
23   ``fail2_data[6]`` sg13g2_IOPadIn      2354
24   ``fail2_data[7]`` sg13g2_IOPadIn      2444
25   ``fail2_data[8]`` sg13g2_IOPadIn      2534
26   ``fail2_data[9]`` sg13g2_IOPadIn      2624
27   ``fail2_frame``   sg13g2_IOPadIn      2715
28   VDD               sg13g2_IOPadVdd     2805
29   VSS               sg13g2_IOPadVss     2895
30   IOVDD             sg13g2_IOPadIOVdd   2985
31   IOVSS             sg13g2_IOPadIOVss   3075
==== ================= =================== ======

North edge, west to east
^^^^^^^^^^^^^^^^^^^^^^^^

==== ================== =================== ======
slot pad                cell                x (um)
==== ================== =================== ======
1    VDD                sg13g2_IOPadVdd     365
2    VSS                sg13g2_IOPadVss     450
3    IOVDD              sg13g2_IOPadIOVdd   535
4    IOVSS              sg13g2_IOPadIOVss   620
5    ``spill_data[0]``  sg13g2_IOPadOut16mA 705
6    ``spill_data[1]``  sg13g2_IOPadOut16mA 790
7    ``spill_data[2]``  sg13g2_IOPadOut16mA 875
8    ``spill_data[3]``  sg13g2_IOPadOut16mA 960
9    ``spill_data[4]``  sg13g2_IOPadOut16mA 1045
10   ``spill_data[5]``  sg13g2_IOPadOut16mA 1130
11   ``spill_data[6]``  sg13g2_IOPadOut16mA 1215
12   ``spill_data[7]``  sg13g2_IOPadOut16mA 1300
13   ``spill_clk``      sg13g2_IOPadOut16mA 1385
14   ``spill_data[8]``  sg13g2_IOPadOut16mA 1470
15   ``spill_data[9]``  sg13g2_IOPadOut16mA 1555
16   ``spill_data[10]`` sg13g2_IOPadOut16mA 1640
17   ``spill_data[11]`` sg13g2_IOPadOut16mA 1725
18   ``spill_data[12]`` sg13g2_IOPadOut16mA 1810
19   ``spill_data[13]`` sg13g2_IOPadOut16mA 1895
20   ``spill_data[14]`` sg13g2_IOPadOut16mA 1980
21   ``spill_data[15]`` sg13g2_IOPadOut16mA 2065
22   ``spill_valid``    sg13g2_IOPadOut16mA 2150
23   VDD                sg13g2_IOPadVdd     2235
24   VSS                sg13g2_IOPadVss     2320
25   IOVDD              sg13g2_IOPadIOVdd   2405
26   IOVSS              sg13g2_IOPadIOVss   2490
==== ================== =================== ======

South edge, west to east
^^^^^^^^^^^^^^^^^^^^^^^^

==== =============== ================== ======
slot pad             cell               x (um)
==== =============== ================== ======
1    VDD             sg13g2_IOPadVdd    368
2    VSS             sg13g2_IOPadVss    456
3    IOVDD           sg13g2_IOPadIOVdd  544
4    IOVSS           sg13g2_IOPadIOVss  633
5    ``rclk``        sg13g2_IOPadIn     721
6    ``ring_rst_n``  sg13g2_IOPadIn     809
7    ``ring_en``     sg13g2_IOPadIn     898
8    ``ring_upd``    sg13g2_IOPadIn     986
9    ``ring_in``     sg13g2_IOPadIn     1074
10   ``ring_out``    sg13g2_IOPadOut4mA 1163
11   ``rst_n``       sg13g2_IOPadIn     1251
12   ``test_mode``   sg13g2_IOPadIn     1339
13   ``scan_en``     sg13g2_IOPadIn     1428
14   ``scan_in[0]``  sg13g2_IOPadIn     1516
15   ``scan_in[1]``  sg13g2_IOPadIn     1604
16   ``scan_in[2]``  sg13g2_IOPadIn     1692
17   ``scan_in[3]``  sg13g2_IOPadIn     1781
18   ``scan_in[4]``  sg13g2_IOPadIn     1869
19   ``scan_in[5]``  sg13g2_IOPadIn     1957
20   ``scan_out[0]`` sg13g2_IOPadOut4mA 2046
21   ``scan_out[1]`` sg13g2_IOPadOut4mA 2134
22   ``scan_out[2]`` sg13g2_IOPadOut4mA 2222
23   ``scan_out[3]`` sg13g2_IOPadOut4mA 2311
24   ``scan_out[4]`` sg13g2_IOPadOut4mA 2399
25   ``scan_out[5]`` sg13g2_IOPadOut4mA 2487
==== =============== ================== ======

Supplies
--------

Each edge carries its supply pads in groups of four (VDD, VSS, IOVDD and
IOVSS), two groups on the west, east and north edges and one on the south,
whose 21 signal pads leave room for no second group.

======= ==== =================== ==================================
supply  pads cell                nominal, and the range signed off
======= ==== =================== ==================================
VDD     7    sg13g2_IOPadVdd     1.2 V core, 1.08 to 1.32 V
VSS     7    sg13g2_IOPadVss     core ground
IOVDD   7    sg13g2_IOPadIOVdd   3.3 V I/O, 3.0 to 3.6 V
IOVSS   7    sg13g2_IOPadIOVss   I/O ground
======= ==== =================== ==================================

The I/O cells join their supply rails by abutment around the ring. The
core supply pads feed a TopMetal1 and TopMetal2 ring between the pads and
the core, from which TopMetal2 straps cross the core to the partitions'
TopMetal1 straps. Sign-off of run chip-h2 found a static IR drop of 0.28% (3.32 mV, the worse rail)
in the top, against its share of 1.5%. Every supply pad should
be bonded.

Site board
----------

The constraints of both modes take a 5 pF load on each output and each
input driven by an ``sg13g2_buf_4`` cell, and every budget at a pin is
measured at the chip's pad. A board that loads an output with more than
5 pF, or drives an input otherwise than that cell, needs the pin's timing
checked again.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - pins
     - connect to
     - timing at the chip's pads
   * - ``clk_core``
     - tester clock, at the corner pin of the previous part's board
     - 140 MHz, and 25 MHz in ``shift``
   * - ``fail0_*``, ``fail1_*``
     - formatters of sites 0 and 1, west edge
     - 12 ns max, 2 ns min after the rising edge of ``fmt_clk_w``
   * - ``fmt_clk_w``
     - clock of the formatters of sites 0 and 1
     - ``clk_d4`` forwarded, 35 MHz
   * - ``fail2_*``, ``fail3_*``, ``fmt_clk_e``
     - formatters of sites 2 and 3, east edge
     - as on the west edge, against ``fmt_clk_e``
   * - ``spill_data``, ``spill_valid``
     - tester capture, sampled on the rising edge of ``spill_clk``
     - valid from 5.7 ns before to 2.0 ns after that edge
   * - ``spill_clk``
     - tester capture clock
     - ``clk_d2`` forwarded and inverted, 70 MHz
   * - ``rclk``, ``ring_en``, ``ring_upd``, ``ring_in``, ``ring_out``
     - tester serial port
     - 20 MHz, 20 ns in and out against ``rclk``
   * - ``rst_n``, ``ring_rst_n``
     - tester
     - asynchronous, see Power-up and reset
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - tester
     - ``test_mode`` and ``scan_en`` low in functional use, and 20 ns in
       and out against ``clk_core`` in ``shift``

The spill data and clock leave through the same kind of pad into the same
load, so the chip's budget rests on the difference of the two paths. Any
skew between ``spill_clk`` and the data on the board comes out of the
tester's own margin.

Fail input budget
^^^^^^^^^^^^^^^^^

A formatter launches its fail data on the rising edge of ``fmt_clk`` at
the chip's pad, and the partition's receive registers capture it on the
next rising edge of ``clk_d4``, one ``clk_d4`` period (28.56 ns) after the
``clk_core`` edge from which ``fmt_clk`` was forwarded. The forwarded
clock therefore makes a round trip: from the ``clk_core`` pad through the
clock trunk and the generator to a 16 mA output pad, across the board to
the formatter, and back with the data to an input pad and the partition.
At the slow corner the specification (Constraints, Fail inputs) shares
the period as follows, counted from the ``clk_core`` edge at its pad:

====================================================== ========= ===========
event                                                  step (ns) time (ns)
====================================================== ========= ===========
``fmt_clk`` edge at its pad, after the input pad,      6.0       6.0
trunk, generator, route and the 16 mA pad into 5 pF
data at the chip's fail pads, after the board and the  12.0      18.0
formatter
data at the partition pin, after the input pad and     1.1       19.1
route
capture edge at the receive registers                            32.6
                                                                 (28.56 +
                                                                 4.0)
====================================================== ========= ===========

That leaves about 13 ns at the slow corner.

The 12 ns belong to the board alone. They hold the flight of ``fmt_clk``
from the chip to the formatter, the formatter's clock-to-output and the
flight of the data back, and the same path must take at least 2 ns, which
leaves about 3 ns of hold margin at the fast corner (an estimate, since
the fast column of the specification's table scales the tree). The
constraints put these figures on the pins as they stand:
``flow/fce_chip/func.sdc`` defines ``fmt_clk_w`` and ``fmt_clk_e`` as
clocks generated from ``u_clkgen.u_d4_buf`` on their own output ports and
gives the fail pins an input delay of 12.0 ns max and 2.0 ns min against
them. Once the clock tree is built the clocks are propagated, so the
forwarded edge includes the real generator, tree and pad delays. Before
the tree, 3.4 ns (the 16 mA pad into 5 pF at the slow corner) stands in
for the pad. In ``shift`` the pads forward ``clk_core`` and the fail pins
keep the same budget against it. The final reports of run chip-h2
(``make final-reports``, one corner a session) give the margin left at
the chip's fail pins: setup +10.35 ns (slow) and hold +3.87 ns (fast) on
the west pair, +10.46 ns and +3.81 ns on the east pair.

Power-up and reset
------------------

The chip needs both resets at power-up, with its clocks running:

#. Bring up the supplies with ``test_mode`` and ``scan_en`` low.
#. Start ``clk_core`` and ``rclk``, and hold ``rst_n`` and ``ring_rst_n``
   low.
#. Keep ``ring_rst_n`` low for at least four ``rclk`` cycles and ``rst_n``
   low for at least 16 ``clk_core`` cycles. At power-up the dividers start
   in an unknown state, and the spill outputs are cleared asynchronously
   twelve cycles into the reset as the reset generator counts it, which is
   about 15 cycles after ``rst_n`` falls because of the two-flop
   synchronizer in front.
#. Release ``ring_rst_n``, then ``rst_n``.
#. The forwarded clocks start on the second ``clk_core`` edge after the
   chip leaves reset, or a cycle earlier or later (see below). The
   channels accept records whose fourth beat is registered on ``fmt_clk``
   edge 64 or later (*Dezful-FCE interface*, Resets). The working
   configuration takes its reset values (seed 0xFFFF, enable 1, chain
   limit 4 lines), so no ring access is needed before traffic.

The four-state reset check (``make four-state``, which passed again in
release 1.1's ``make signoff``) holds both resets low for eight ``rclk`` cycles (about 56
``clk_core`` cycles), releases ``ring_rst_n``, and releases ``rst_n`` two
``rclk`` cycles later. It then finds no control output unknown. Each reset
also works alone and in mid-traffic, as the interface describes. A later
``rst_n`` stops the forwarded clocks at the end of a whole period when it
stays low for at least eight ``clk_core`` cycles, and a shorter pulse may
leave them running. ``test_mode`` is static, and after a scan session
the tester applies both resets again before functional use.

Inside the chip the reset generator synchronizes ``rst_n`` for each
domain on the top's trees and forms the spill outputs' clear, and the
clock generator synchronizes it once more for the dividers, on a leaf of
its own at the clock trunk's end. In silicon the clock
generator's synchronizer and the reset generator's can see an edge of
``rst_n`` one cycle apart, in either order. At the release the
``clk_core`` domain leaves reset first, the dividers restart about two
cycles later, and the ``clk_d2`` and ``clk_d4`` domains leave reset two
of their own cycles after that. The one-cycle difference moves the first
``fmt_clk`` edge by a cycle but leaves the acceptance rule, the spill port
and the stop of the forwarded clocks as the interface gives them
(Resets).

Inside the chip ``clk_core`` reaches its registers through six skew
groups, each within the specification's 0.8 ns on its own: the tree of
each of the four partitions, the top's tree, and the clock generator's
island (the
dividers, the reset age and the generator's synchronizer on two buffers
at the trunk's end, 1.28 ns from the pad, which no timed path joins to
another tree). The top's ``clk_d2`` tree is matched to the ``clk_core``
registers that it exchanges data with. In run chip-h2 the latest register
takes ``clk_core`` 4.39 ns after the pad (slow), inside the 6.0 ns
insertion limit, so a board that times the chip's inputs and outputs from
the pad's clock uses the interface's budgets unchanged; the figures per
group are in the specification (As built, Clock structure).

Register ring
-------------

The tester reaches the chip's configuration and counters through the
register ring, a 448-bit shift register on ``rclk`` (20 MHz, asynchronous
to ``clk_core``) from ``ring_in`` through the top's segment and the four
partitions to ``ring_out``. ``ring_en`` alone shifts it, ``ring_upd``
alone loads the shifted configuration into every partition (seed, enable,
drain and chain limit), and both together capture the counters. The
tester uses it to change the hash seed or the chain limit, to disable a
site, to start a drain and to read ``drain_done``, and to read the
accepted, dropped and refused counts of each channel. Functional use at
the reset configuration needs none of this. The field layout, the
order of the segments and the spacing rules are in *Dezful-FCE
interface*, Register ring. ``ring_out`` drives a 4 mA pad, and its 20 ns
budget counts that pad's 5.3 ns into 5 pF at the slow corner. In
``shift`` the ring registers are on the scan chains, and the tester holds
``rclk`` low and the ring inputs steady.

Scan test
---------

Settings
^^^^^^^^

In ``test_mode`` the bypass muxes of the clock generator hand ``clk_core``
to the ``clk_d2``, ``clk_d4`` and ring clock nets, so every register of
the chip and of the four partitions runs on the bypassed ``clk_core`` from
the pad. ``test_mode`` also holds the synchronized resets inactive, and
``scan_en`` opens every clock gate through its test enable. ``rst_n`` is
held high, because it still clears the flops of the reset synchronizers,
which lie on the top's chains.

======================================= ============== ====================
pin                                     shift          capture
======================================= ============== ====================
``test_mode``                           1              1
``scan_en``                             1              0
``clk_core``                            25 MHz (40 ns) capture pulse
``rclk``                                low            low
``rst_n``                               high           high
``ring_rst_n``                          no effect      no effect
``ring_en``, ``ring_upd``, ``ring_in``  steady         as the patterns
                                                       assume
fail inputs                             not used       as the patterns
                                                       assume
======================================= ============== ====================

In ``shift`` each ``scan_in`` may change from 0 to 20 ns after the
``clk_core`` edge at its pad, and each ``scan_out`` is valid from 20 ns
before the next edge until that edge. The pads forward ``clk_core`` on
``fmt_clk_w`` and ``fmt_clk_e``, and inverted on ``spill_clk``. In a
capture cycle the fail and ring inputs reach their registers like any
other data input.

Chains
^^^^^^

There are six chains, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``
on the south edge. Chains 0 to 3 pass through ``u_chan0`` to ``u_chan3``
and chains 4 and 5 through the top. The registers of each chain are
grouped by the clock tree that reaches them in ``func``, and a lockup
latch sits wherever the chain passes from one group to the next.

===== ============= ============== ============ =========
chain ``scan_in``   ``scan_out``   through      registers
===== ============= ============== ============ =========
0     x = 1,516 um  x = 2,046 um   ``u_chan0``  3,350
1     x = 1,604 um  x = 2,134 um   ``u_chan1``  3,350
2     x = 1,692 um  x = 2,222 um   ``u_chan2``  3,350
3     x = 1,781 um  x = 2,311 um   ``u_chan3``  3,350
4     x = 1,869 um  x = 2,399 um   top          1,008
5     x = 1,957 um  x = 2,487 um   top          1,008
===== ============= ============== ============ =========

Each partition chain holds two lockup latches, and the two top chains
hold four between them (three in chain 4, one in chain 5). These figures
are those of run chip-h2's final netlists, whose six chains the scan shift simulation (``make
scan-shift``) shifted as traced. A full load of the longest chain takes
3,350 cycles, 134 us at 25 MHz. Every ``scan_out`` pad is gated by
``test_mode`` and reads 0 in ``func``.

``make scan-description`` writes the chains for the test program into
``build/handoff/scan`` (``HANDOFF_OUT`` moves it): ``fce_chan_scan.txt``
and ``fce_chan_scan.csv`` for the partition, and ``fce_chip_scan.txt`` and
``fce_chip_scan.csv`` for the chip, whose partition chains list their
registers as ``u_chanN/`` followed by the partition's own path. Each
chain's text gives its pads and partition ports, its length, its first
and last register, the register groups, and every lockup latch with the
two registers it sits between. The CSV files list the registers in order
from bit 1, the one that ``scan_in`` feeds, with a column that marks a
register holding the inverse of the bit shifted in. The chip's text file
also names each bypass mux and the clock net to which it hands
``clk_core``. The target reads the final netlists and the stitcher's
records, follows every link in the netlist from ``scan_in`` to
``scan_out``, and writes nothing when a link, a register or a clock does
not agree. It must also reject a copy of the partition's netlist whose
chain skips one flop and a copy of its record with a spoiled line.

Scan capture
^^^^^^^^^^^^

In a capture cycle ``test_mode`` stays high and ``scan_en`` is low, so
every register takes its functional data on the bypassed ``clk_core``,
every clock gate follows its functional enable, and the synchronized
resets stay inactive. Capture is not one of the specification's two modes
(``func`` and ``shift``), so no sign-off run times it.

Scan capture is timed by the project's own flat timing at the slow and
fast corners (``make flat-capture``, ``flow/fce_chip/capture.sdc``). On run
chip-h2's final netlists setup holds with +2.750 ns at the shift clock
(slow, in the top) and hold with +0.010 ns inside the partitions, +0.065
ns in the top and +0.048 ns at the boundary (fast): capture is met at
both corners. The kit's scan flops check D and SCD alike, so capture
reads the same hold figures as shift.

Metal-only changes
------------------

Release 1.2 puts the base layers in order for a later change in metal
alone. Such a change starts from each level's final database of release
1.2, ``6_final.odb`` in ``build/fce_chan/results/ihp-sg13g2/fce_chan/base``
and ``build/fce_chip/results/ihp-sg13g2/fce_chip/base``, which ``make
chan-final`` and ``make chip-final`` rebuild byte for byte from the release
commit, c2ceded (``make chip-signoff-gds`` for the top's finished GDS). The change is
a script on that database, and sign-off's frozen check with
``keep = ["base_layers"]`` holds it to release 1.2.

Spare cells
^^^^^^^^^^^

Each partition has 320 spare cells in 25 clusters and the top 180 in 28
clusters, with every register of the level within 150 um of a spare. The
mix, the naming (``chan_spare_CC_NN``, ``top_spare_CC_NN`` and their tie
cells ``..._CC_tieN``) and the rules are in *Dezful-FCE specification*,
section Spare cells. ``make spare-check`` writes the table of each level
(instance, master, location, orientation, cluster) from the final
database, and the release commits them as ``runs/spares-fce_chan.csv``
and ``runs/spares-fce_chip.csv``. In a partition the names are local, so
the top sees ``u_chan0/chan_spare_03_07`` and the like.

To use a spare, take its inputs off their tie (each tie drives at most
eight spare inputs of its cluster) and join them to the new signals, and
join its output to the new load. A spare flop's clock pin is already on a
leaf of its level's ``clk_core`` tree, and its reset is held active by a
tie, so a change that uses it also moves ``RESET_B`` to the domain's reset.
Spare flops are off the scan chains; a change that puts one to use may
stitch it in on metal, and the scan description then changes with it. Each
cluster has one or two antenna diodes (``sg13g2_antennanp``) whose pin is on
a tie: join a diode to an input whose new route breaks an antenna rule,
since no diode can be added in metal alone. Spare gates, diodes and ties
are dont_touch with their supplies joined; keep them so, because
global_connect skips dont_touch cells.

Metal revision
^^^^^^^^^^^^^^

The metal revision (``metal_rev``, ring head bits 31:29) comes from six tie
cells in the ring head, two for each bit i from 0 to 2:
``u_ring_head.g_metal_rev[i].u_bit.u_high`` (``sg13g2_tiehi``, pin
``L_HI``) and ``u_ring_head.g_metal_rev[i].u_bit.u_low``
(``sg13g2_tielo``, pin ``L_LO``). Bit i is segment bit 29 + i. Release 1.2
reads 0, so each bit's net runs from its ``u_low`` pin to the load logic of
``u_ring_head.shift[29+i]`` and the three ``u_high`` outputs are open. Both
ties of a bit stand within 20 um of its ring register. To change a bit in
a metal-only revision, move its net from the connected tie's output to the
other tie of the same bit. Only Metal1 and above change, and the cells
stay where they are. Revision 5 (binary 101), for example, moves bits 0 and
2 onto their ``u_high`` ties. The RTL follows by setting ``METAL_REV`` in
``fce_chip`` to the new value, ``make spare-check`` then expects it, and the
chip testbench runs with ``+metal_rev=N``, as ``make metal-rev`` does for 5.

Open items and unchecked checks
-------------------------------

The partition is signed off (run chan-g3 of release 1.2, SIGNOFF PASS,
also with the release bars). The top (run chip-j3 of release 1.2) is at
SIGNOFF OPEN: every item passes but the routing row, which stays open on
sign-off's count of the bond pads' own TopMetal2 shapes (a 'tool:' row).
DRC, LVS, IR drop, setup and hold at every corner in both modes, the
spill output budget (+0.022 ns, slow), electrical, clocks and crossings
pass, and flat timing meets every region. Release 1.1 (run chip-h2)
passed every item but routing as well. The items below stand open in the
project's list of pending items,
or are not checked at all, and the last column says what each means for
integration.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - item
     - state
     - for integration
   * - routing
     - Shapes on TopMetal2 at the 86 signal pads' bond pads, which sign-off
       counts; no signal wire or via lies on TopMetal2 (own check).
     - At the pads alone.
   * - DRC
     - Run chip-j3 (release 1.2): no marker. The Pad.fR markers where a bond
       pad meets its I/O cell (1,322 in run chip-g2) are not counted by
       sign-off.
     - The Pad.fR markers concern every bond pad.
   * - clock skew
     - Met in run chip-j3 (flat timing, release 1.2): the top's
       ``clk_core`` skew 0.651 ns in ``func`` and ``shift`` (slow),
       ``clk_d2`` 0.407 ns, the partitions' crossings within 0.269 ns and
       the top's within 0.237 ns. Release 1.1 (run chip-h2) read 0.664 ns
       in the top. Release
       1.0 (run chip-g7) missed it: 0.943 ns in the top and 3.280 ns
       among the generator's registers.
     - None.
   * - flat timing
     - Run chip-j3: met in every region, both modes, slow and fast (func
       slow setup +0.064 ns in the top and +0.284 ns at the boundary, fast
       hold +0.032 ns inside the partitions).
     - None.
   * - scan capture
     - Timed by the flat timing only, see Scan capture; met.
     - None beyond the shift settings.
   * - scan description
     - ``make scan-description`` passes on release 1.2's final netlists
       (run chip-j2, the bytes of chip-j3), with the spare flops off the
       chains.
     - The chain lengths under Chains hold for release 1.2 as well.
   * - fail input hold
     - The board's 2 ns minimum is an assumption of the budget; the final
       reports of release 1.2 (run chip-j2's databases) give +3.854 ns of
       hold at the fail pins (fast), against that minimum.
     - The board must keep the 2 ns minimum.
   * - supply order
     - The order in which VDD and IOVDD come up is not examined.
     - The kit's I/O library documentation governs it.
