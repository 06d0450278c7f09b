Release 1.2
===========

Release 1.2 of Dezful-FCE puts the base layers in order for a later
change in metal alone: spare cells in both levels, a metal-programmable
revision field in the ring head, and a check of the supply current
density. It is the design and flow of commit ea1af4e, built as runs
chan-g2 and chip-i4 (8 threads a stage) in a clean checkout whose build
folder started empty. The partition ``fce_chan`` is signed off. The top
``fce_chip`` is not: its release run fails on two items besides the
routing 'tool:' row (below, Open at the release). Release 1.1 stays
buildable from commit ed30984 (``runs/release-1.1.rst``).

What was run
------------

- Development runs in the working checkout: chan-g1 (the partition with
  its spares, commit 5e56b1e onwards), chip-i1 (the top on the views
  without an input limit; flat timing failed on three boundary paths,
  worst -0.140 ns), chip-i2 (views limited to 0.3 ns; stopped after the
  incremental global route had run 25 minutes) and chip-i3 (commit
  ea1af4e). Sign-off of chan-g1 and chip-i1 as probes.
- A clean clone of commit 696c65e with an empty build folder, brought
  forward to 1307b18 during the partition's routing and to ea1af4e before
  the top's synthesis. Only the partition's abstract and the top changed
  in those steps; every partition stage that ran before a step reads the
  same content after it. ``make signoff SIGNOFF_FLAGS=--record
  NUM_CORES=8`` ran its first part (``signoff-chan``, run chan-g2) as one
  command; it was then stopped, because a blank line added to the
  partition's settings made its placement key stale and the next part
  would have rebuilt the partition under the running sign-off. The rest
  ran as the recipe runs it: ``make chan-gds chan-abstract`` (the
  partition again from placement, byte for byte the same), ``make
  chip-signoff-gds`` (run chip-i4), ``make signoff-chip
  SIGNOFF_FLAGS=--record NUM_CORES=8`` and ``make own-checks``.
- Beside it on the same build: ``signoff run signoff/fce_chan.toml
  --release`` after the partition's record run, and ``signoff run
  signoff/fce_chip.toml --release`` ten minutes after the top's record
  run started, each into its own folder.
- ``make scan-shift`` again on the final netlists of run chip-i3 (the
  same bytes as chip-i4) with commit 17231d0's trace, which counts spare
  flops apart.
- Not run for this release: ``make final-reports``, ``make handoff``,
  ``make handoff-check``, ``make scan-description``, ``make
  top-layer-check``, ``make cells``, ``make chip-picture`` and the capture
  timing (``make flat-capture``).
- CI (``.ci/run``) on a clean clone of the commit that lands this record.

Verdicts
--------

::

    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record   (--record, chan-g2)
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, levels           (--release)
    SIGNOFF FAIL fce_chip (not signed off): 28 passed; failed: slack, electrical; open: routing   (--record, chip-i4)
    SIGNOFF FAIL fce_chip (not signed off): 29 passed; failed: routing, slack, electrical         (--release)

The top's two failed items::

    fail output_setup/func/slow_1p08V_125C: -0.0142 ns (at least 0), u_spill.spill_data[4]$_DFF_PN0_/Q to spill_data[4]
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_chan0/test_mode 0.9708 ns (at most 0.5), u_chan2/test_mode 0.9477 ns

Figures
-------

=====================  =========================  =========================
figure                 fce_chan (chan-g2)         fce_chip (chip-i4)
=====================  =========================  =========================
setup func s/t/f (ns)  +0.582 / +2.092 / +2.292   -0.014 / +0.482 / +0.754
hold func s/t/f (ns)   +0.236 / +0.110 / +0.026   +0.247 / +0.220 / +0.090
setup shift s/t/f      +7.834 / +8.222 / +8.444   +4.169 / +5.134 / +5.736
hold shift s/t/f       +0.236 / +0.110 / +0.026   +0.247 / +0.221 / +0.090
DRC markers            0                          0
LVS                    10 of 10 items             25 of 25 items
IR drop                0.064% (0.76 mV)           0.30% (3.58 mV)
power                  10.04 mW                   70.2 mW
placed cells           22,754                     16,107 (sign-off)
=====================  =========================  =========================

Every slack is sign-off's setup_slack_MODE_CORNER or
hold_slack_MODE_CORNER over all endpoints. The top's func slow setup is
the spill output budget; its register and partition-pin endpoints pass.

Flat timing (``make flat-timing``, run chip-i4) passes all 8 sessions::

    PASS func  slow setup boundary  worst    0.236 ns  violating     0  paths 3283
    PASS func  slow setup all       worst    0.023 ns  violating     0  paths 34112
    PASS func  fast hold  all       worst    0.032 ns  violating     0  paths 33638
    PASS func  slow top      skew          clk_core              0.635 ns
    PASS func  slow top      skew          clk_d2                0.414 ns
    PASS func  slow top      crossing      clk_d2>clk_core      -0.259 ns
    PASS func  slow u_chan0  crossing      clk_d4>clk_core       0.265 ns
    PASS func  slow top      insertion_max clk_core              4.489 ns

Run chip-i1 had read -0.140 ns on the boundary (u_pool/second_bank[6] to
u_chan3/u_port.lookup_rsp_data[12]): an a21oi_2 drove the partition pin
over about 1.1 mm with 2.05 ns of slew, and the partition's hold delay
cells behind that pin then took 1.41 ns where the view, a scalar taken at
a sharp edge, had assumed a sharp edge (sign-off of the same top read
+0.264 ns). Commit ea1af4e gives each data input of the views a
max_transition of 0.5 ns and drives the 152 long nets into the partitions
from a buf_16 beside their drivers.

Spare cells, metal revision, current density
--------------------------------------------

- Spares: 320 in the partition (25 clusters, 50 flops, 45 diodes, 100
  ties) and 180 in the top (28 clusters, 28 flops, 28 diodes, 56 ties).
  ``make spare-check`` on both final databases: every spare as placed,
  supplies joined, gates and ties dont_touch, flops free on a leaf of the
  clock tree, inputs on ties, outputs open; the farthest register 134.7
  um from a spare in the partition and 142.4 um in the top. Its five
  spoiled cases are rejected. The tables are ``runs/spares-fce_chan.csv``
  and ``runs/spares-fce_chip.csv``, written by flow/tools/spare_cells.tcl.
- The spares cost the partition 1.17 mW of its 10.04 mW (8.87 mW in
  release 1.1): 0.30 mW in the spare flops and 0.85 mW in the ungated
  clk_core leaves that reach them.
- metal_rev: ``make spare-check`` finds both ties of every bit beside its
  ring register and the low tie driving it. ``make metal-rev`` passes the
  chip bench at METAL_REV 5 and rejects the unwired field and a wrong
  expectation; sign-off's bench reads 0.
- ``make em-check``: every supply segment and via within the kit's DC
  limit. Worst ratios in the top: VSS Metal5 0.472 and Metal4 0.415 at
  the west core ring (309, 1483 um), TopMetal1 0.360, TopMetal2 0.182,
  TopVia2 0.151; in the partition Metal1 0.157. A copy with one row at
  twice its limit is rejected.

Rebuild byte for byte
---------------------

The partition's final database was built three times (run chan-g1 in
the working checkout, before and after the blank line in its settings,
and run chan-g2 in the clone): ``6_final.odb``, ``6_final.def`` and
``6_final.v`` are the same bytes in all three. The top's ``6_final.odb``
and ``6_final.v`` of runs chip-i3 and chip-i4 are the same bytes. The
SPEF differs only in its DATE line, and the GDS in the time stamps that
KLayout writes. A metal-only change starts from the two ``6_final.odb``
files, which ``make chan-final`` and ``make chip-final`` rebuild from
commit ea1af4e.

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
only the shift clock of 40 ns. In run chip-i4 the worst shift setup is
+4.169 ns (``ring_rst_n`` to u_rstgen.u_ring_rclk_sync.stage1).

Margins below release 1.1
-------------------------

- Top func setup, slow: +0.107 to -0.014 ns, at the spill output
  spill_data[4]: its register drives 84 fF to the pad with 0.53 ns of
  slew, and the spill band now also holds spare clusters and buf_16
  drivers. Spill outputs: +0.135 to -0.014 ns. A miss.
- Partition fast hold: +0.007 to +0.026 ns (better). Partition typical
  and fast setup +2.111 / +2.304 to +2.092 / +2.292 ns (the output
  ports; placement moved with the spares).
- Flat: func slow setup +0.048 to +0.023 ns (top), fast hold +0.010 to
  +0.032 ns.
- Partition power 8.87 to 10.04 mW (the spares); the top's 64.4 to 70.2
  mW.

Open at the release
-------------------

- ``fce_chip:slack``: spill output setup -0.014 ns at the slow corner.
  A stronger register on each pad output or a move next to its pad is
  the fix not yet run.
- ``fce_chip:electrical``: ``test_mode`` reaches u_chan0 and u_chan2 with
  0.95 to 0.97 ns of slew against the views' new 0.5 ns. The repair never
  sees that net, because case analysis holds it in both modes; the pin is
  static and needs no limit, so the fix is to leave it out of the views'
  limit.
- ``fce_chip:routing``: the 'tool:' row as before (86 bond pads).
- A listed miss: clk_gen_tb's bypass hand-back check in ``make units``.

Weaknesses and unchecked items
------------------------------

- ``make own-checks`` of the release build failed on scan-shift alone:
  its trace counted the 50 spare flops as flops on no chain. Commit
  17231d0 counts them apart, and ``make scan-shift`` then passed on the
  same netlists (run chip-i3); its spoiled netlists still fail.
- The views' max_transition takes the slew at the partition pins as the
  contract, but the views themselves stay scalars at a sharp edge. Flat
  timing is the measure of what a 0.5 ns edge costs inside.
- Sign-off reports clock_skew_ns 3.653 ns for the top, across the island
  and the top's tree, with no limit; the skew groups pass in flat timing.
- ``runs/release-1.1.rst`` says that ``make flat-capture`` did not exist
  at release 1.0's commit. It did (``flow/final_reports.mk`` since commit
  c82c6a5); the Makefile's duplicate of commit b5a4cc9 is removed.

![chip-i4](chip-i4.png)
