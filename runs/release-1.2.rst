Release 1.2
===========

Release 1.2 of Dezful-FCE puts the base layers in order for a later
change in metal alone: spare cells in both levels, a metal-programmable
revision field in the ring head, and a check of the supply current
density. It is the design and flow of commit c2ceded, built as runs
chan-g3 and chip-j3 (8 threads a stage) in a clean checkout whose build
folder started empty. Both levels are signed off: ``fce_chan`` at SIGNOFF
PASS, ``fce_chip`` at SIGNOFF OPEN, open only on the routing 'tool:' row
(below, Open at the release). Release 1.2 was first recorded at commit
ea1af4e (runs chan-g2 and chip-i4), where the top failed two items; that
record is summarized under First record. Release 1.1 stays buildable from
commit ed30984 (``runs/release-1.1.rst``).

What was run
------------

- Development run chip-j1 in the working checkout (commit 88edb5c): the
  output pad buffers after global placement stopped the tree step
  (FLW-0712, the forwarding inverter's leaf is picked against the
  registers that drive pads). Run chip-j2 (commit 1ff7215): the buffers
  after the tree; sign-off's slack, electrical and clocks groups on it.
- A clean clone of commit 88edb5c with an empty build folder, with
  ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``. During the
  partition's detailed routing the clone was brought forward to commit
  1ff7215, which changes only the top's tree step, and as the top's
  sign-off began to c2ceded, which changes only ``signoff/pending``. Every stage
  reads the same content before and after those steps, and the top was
  built once, from commit 1ff7215's flow (run chip-j3). The top's record
  run inside ``make signoff`` had read the pending list just before the
  second step, so it failed the two removed rows' items with "nothing
  fails under the pending row". It was run again on the same build, as
  ``signoff run signoff/fce_chip.toml --record`` into a folder of its
  own, with the list of commit c2ceded.
- Beside it on the same build: ``signoff run signoff/fce_chan.toml
  --release`` after the partition's record run, and ``signoff run
  signoff/fce_chip.toml --release``, each into its own folder.
- ``make own-checks`` as the last part of ``make signoff`` (flat timing,
  its spoiled cases, scan shift, four-state, floorplan, spare, metal
  revision and current density checks).
- In the working checkout on run chip-j2's databases, which are the same
  bytes as chip-j3's (below): ``make final-reports``, ``make
  flat-capture``, ``make scan-description`` (after commit 4fd66f4, which
  counts spare flops apart; before it, it failed on them), ``make handoff``,
  ``make handoff-check``, ``make top-layer-check``, ``make cells``, ``make
  chip-picture`` and ``make chip-report REPORT_STAGE=6_final`` (the
  picture below).
- CI (``.ci/run``) on a clean clone of the commit that lands this record.

Verdicts
--------

::

    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record   (--record, chan-g3)
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, levels           (--release)
    SIGNOFF OPEN fce_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record   (--record, chip-j3)
    SIGNOFF FAIL fce_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, rebuilt   (--release)
    SIGNOFF FAIL fce_chip (not signed off): 28 passed; failed: slack, electrical; open: routing   (--record inside make signoff, stale pending rows)

The release bars admit nothing open, so the top's release run fails on the
routing row alone; every other item passes there.

Figures
-------

=====================  =========================  =========================
figure                 fce_chan (chan-g3)         fce_chip (chip-j3)
=====================  =========================  =========================
setup func s/t/f (ns)  +0.582 / +2.092 / +2.292   +0.022 / +0.516 / +0.764
hold func s/t/f (ns)   +0.236 / +0.110 / +0.026   +0.316 / +0.266 / +0.091
setup shift s/t/f      +7.834 / +8.222 / +8.444   +3.830 / +4.857 / +5.513
hold shift s/t/f       +0.236 / +0.110 / +0.026   +0.316 / +0.226 / +0.091
DRC markers            0                          0
LVS                    10 of 10 items             25 of 25 items
IR drop                0.064% (0.76 mV)           0.30% (3.58 mV)
power                  10.04 mW                   70.3 mW
placed cells           22,754                     16,177 (sign-off)
=====================  =========================  =========================

Every slack is sign-off's setup_slack_MODE_CORNER or
hold_slack_MODE_CORNER over all endpoints. The top's func slow setup is
the spill output budget at spill_data[1]; its worst register path reads
+0.265 ns. The top's electrical check passes 19 of 19 items, and the
clock check 19 of 19 (clock pins within the partitions' budgets: clk_core
0.059 ns, clk_d2 0.223 ns, rclk 0.003 ns, clk_d4 0.022 ns).

Flat timing (``make flat-timing`` inside ``make own-checks``, run
chip-j3) passes all 8 sessions::

    PASS func  slow setup boundary  worst    0.284 ns  violating     0  paths 3283
    PASS func  slow setup all       worst    0.064 ns  violating     0  paths 34112
    PASS func  fast hold  all       worst    0.032 ns  violating     0  paths 33638
    PASS func  slow top      skew          clk_core              0.651 ns
    PASS func  slow top      skew          clk_d2                0.407 ns
    PASS func  slow top      crossing      clk_d2>clk_core      -0.237 ns
    PASS func  slow u_chan0  crossing      clk_d4>clk_core       0.269 ns
    PASS func  slow top      insertion_max clk_core              4.503 ns

Capture timing (``make flat-capture``, chip-j2's databases) passes both
corners; fast hold reads +0.032 ns over all paths. ``make final-reports``:
522 rows, 0 session failures, 0 figures failing.

The two fixes
-------------

- Spill outputs: in run chip-i4 the register of spill_data[4] drove the
  pad's 37 fF input over its wire with 0.53 ns of slew (84 fF in all), and
  the budget missed by 0.014 ns. After the tree every output pad that a
  register drives now gets a buf_8 beside its input (17 pads). In run
  chip-j3 the pad input sees 0.07 ns, as the forwarded clock's pad does,
  and the worst spill output, spill_data[1], passes with +0.022 ns. The
  gain is small: the register (now an sdfrbpq_2) still drives 122 fF of
  wire to its buffer with 0.41 ns of slew, and the 5% derates on the data
  and clock pads (3.4 ns each) take 0.34 ns of the 1.24 ns that the
  budget leaves. Moving the registers beside their pads is what would
  give more, and was not run.
- test_mode: the views leave ``test_mode`` and the supplies without the
  0.5 ns input limit (VIEW_UNLIMITED_INPUTS). No cell of the partition
  reads ``test_mode``, and case analysis holds it in every mode.

Spare cells, metal revision, current density
--------------------------------------------

- Spares: 320 in the partition (25 clusters, 50 flops, 45 diodes, 100
  ties) and 180 in the top (28 clusters, 28 flops, 28 diodes, 56 ties).
  ``make spare-check`` on both final databases of the release build: every
  spare as placed, supplies joined, gates and ties dont_touch, flops free
  on a leaf of the clock tree, inputs on ties, outputs open; the farthest
  register 134.73 um from a spare in the partition and 142.38 um in the
  top. Its five spoiled cases are rejected. The tables
  ``runs/spares-fce_chan.csv`` and ``runs/spares-fce_chip.csv``, written by
  flow/tools/spare_cells.tcl, are the same bytes as at the first record.
- The spares cost the partition 1.17 mW of its 10.04 mW (8.87 mW in
  release 1.1): 0.30 mW in the spare flops and 0.85 mW in the ungated
  clk_core leaves that reach them.
- metal_rev: ``make spare-check`` finds both ties of every bit within 20
  um of its ring register and the low tie driving it. ``make metal-rev``
  passes the chip bench at METAL_REV 5 and rejects the unwired field and
  a wrong expectation; sign-off's bench reads 0.
- ``make em-check``: every supply segment and via within the kit's DC
  limit. Worst ratios in the top: VSS Metal5 and Metal3 0.473 and Metal4
  0.415 at the west core ring (309, 1483 um), TopMetal1 0.361 (VDD),
  TopMetal2 0.182, TopVia2 0.151; in the partition Metal1 0.157. A copy
  with one row at twice its limit is rejected.

Rebuild byte for byte
---------------------

The partition's ``6_final.odb`` of run chan-g3 is the same bytes as that
of runs chan-g1 and chan-g2 at the first record, and of the working
checkout's build. The top's ``6_final.odb`` of run chip-j3 is the same
bytes as run chip-j2's, built in the working checkout. A metal-only
change starts from the two ``6_final.odb`` files, which ``make
chan-final`` and ``make chip-final`` rebuild from commit c2ceded (``make
chip-signoff-gds`` for the top's finished GDS).

The top's shift setup path
--------------------------

Release 1.1's shift slow setup of +2.530 ns was the ``rst_n`` pin to
u_rstgen.u_core_sync.stage1/D. Read in run chip-h2's sign-off report,
that path ran through two sg13g2_buf_1 fanout buffers on the ``rst_n``
net, each driving about 0.2 pF with 1.0 to 1.2 ns of slew (arrival 3.99
ns against 1.80 ns in run chip-i1, whose repair put buf_8 there). The net
gained far loads in release 1.1, the generator's own synchronizer at the
crossing of the channels, and the repair buffered it with weak cells. The
constraint is the project's, not the specification's: ``flow/fce_chip/
shift.sdc`` bounds ``rst_n`` and ``ring_rst_n`` by set_max_delay 7.14 ns
with -ignore_clock_latency, because sign-off wants every asynchronous
input bounded, and takes the func period for it. The specification sets
only the shift clock of 40 ns. In run chip-j3 the worst shift setup is
+3.830 ns (``ring_rst_n`` to u_rstgen.u_ring_rclk_sync.stage1).

Margins below release 1.1
-------------------------

- Top func setup, slow: +0.107 to +0.022 ns, and the spill outputs
  +0.135 to +0.022 ns, at spill_data[1]. The spill band now holds spare
  clusters and buf_16 drivers for the long nets into the partitions, and
  the output registers stand further from their pads (122 fF of wire);
  the buffers beside the pads win back only what the pad's input slew
  cost.
- Top shift setup, slow: +2.530 to +3.830 ns (better); top fast hold
  +0.132 to +0.091 ns, at u_spill.u_fifo_hi's write data.
- Partition fast hold: +0.007 to +0.026 ns (better). Partition typical
  and fast setup +2.111 / +2.304 to +2.092 / +2.292 ns (the output
  ports; placement moved with the spares).
- Flat: func slow setup +0.048 to +0.064 ns (top, better), fast hold
  +0.010 to +0.032 ns (better).
- Partition power 8.87 to 10.04 mW (the spares); the top's 64.4 to 70.3
  mW.

First record (commit ea1af4e)
-----------------------------

Runs chan-g2 and chip-i4, built the same way from commit ea1af4e:
``fce_chan`` SIGNOFF PASS (30 and 31 passed), ``fce_chip`` SIGNOFF FAIL,
28 passed (--record; failed slack and electrical, open routing) and 29
passed (--release). The top's two failed items were::

    fail output_setup/func/slow_1p08V_125C: -0.0142 ns (at least 0), u_spill.spill_data[4]$_DFF_PN0_/Q to spill_data[4]
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chan0/test_mode 0.9708 ns (at most 0.5), u_chan2/test_mode 0.9477 ns

Its flat timing passed all 8 sessions (boundary +0.236 ns). Run chip-i1
had read -0.140 ns on the boundary (u_pool/second_bank[6] to
u_chan3/u_port.lookup_rsp_data[12]): an a21oi_2 drove the partition pin
over about 1.1 mm with 2.05 ns of slew, and the partition's hold delay
cells behind that pin then took 1.41 ns where the view, a scalar taken at
a sharp edge, had assumed a sharp edge. Commit ea1af4e gave each data
input of the views a max_transition of 0.5 ns and drove the 152 long nets
into the partitions from a buf_16 beside their drivers. Its clone was
brought forward twice during the build as well, and ``make own-checks``
failed on scan-shift alone, because the trace counted the 50 spare flops
as flops on no chain; commit 17231d0 counts them apart.

Open at the release
-------------------

- ``fce_chip:routing``: the 'tool:' row as before. Sign-off counts 86
  signal nets above TopMetal1, which are the bond pads' own TopMetal2
  shapes. Tried again on run chip-i4's database with sign-off 1.6d: the
  same 86 nets. ``make top-layer-check`` (chip-j2's database) finds no
  signal wire or via above TopMetal1 outside the bond pads and rejects
  its spoiled DEF.
- A listed miss: clk_gen_tb's bypass hand-back check in ``make units``.

Weaknesses and unchecked items
------------------------------

- The spill outputs pass by +0.022 ns at the slow corner; the registers
  are not placed beside their pads.
- The views' max_transition takes the slew at the partition pins as the
  contract, but the views themselves stay scalars at a sharp edge. Flat
  timing is the measure of what a 0.5 ns edge costs inside.
- Sign-off reports clock_skew_ns 3.657 ns for the top, across the island
  and the top's tree, with no limit; the skew groups pass in flat timing.
- The extras above ran on run chip-j2's databases in the working
  checkout, not in the release build; the bytes are the same.
- The comment in flow/fce_chip/cts/repair.tcl at commit c2ceded gives
  the pad's slew cost as 0.37 ns; the pad's slow table gives about 0.21
  ns between 0.07 and 0.53 ns at 5 pF, and sign-off read 0.29 ns. The
  comment is corrected after the release commit, which makes the top's
  tree stage run again on a later commit.

![chip-j3](chip-j3.png)
