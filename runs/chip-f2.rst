chip-f2: fce_chip routed, first full sign-off
=============================================

The top on run chan-f4's views with the fixes of run chip-x1
(``make chip-signoff-gds``, 4 to 12 cores, then ``make signoff-chip`` with
``-j 10``, ``make flat-timing`` and ``make scan-shift``).

Flow, in order:

- Placement: the top's logic in the strip north of the array, channels and
  margins clear; the generator's 28 cells in a fence 40 by 166 um at the
  crossing. The first try of this run stopped at global route's antenna
  step (DPL-0017 on ``u_clkgen.div2_q``): the fence, then the crossing
  alone, was full. It now reaches 60 um into the vertical channel.
- Clock tree: at the partitions' pins ``clk_d4`` was 0.455 and 0.447 ns
  ahead of ``clk_core`` in the north partitions and got two delay cells
  each (-0.014 and -0.027 ns after); the south ones were within 0.11 ns.
  ``rclk``'s tree was 1.446 ns short of ``clk_core``'s and got one cell
  at its root (0.007 ns after). ``clk_d2`` ran 0.845 ns behind the top's
  ``clk_core`` registers and was left. Scan input chains of 5 to 12
  ``dlygate4sd3``.
- Global route: no overflow after 20 rounds; setup repair to +0.010 ns in
  the flow's estimate, hold repair stopped at -1.620 ns on
  ``u_spill.read_ptr[0]`` (both corners in one session); antenna repair
  to 0 violations.
- Detailed route: 0 violations after 9 iterations, then three rounds of
  antenna repair, 0 antenna violations. Fill, extraction, GDS, seal ring
  and density fill (``finish.sh``, 205 s for the fill).

The routed top (fill cells make the strip grey):

.. image:: chip-f2.png

Sign-off, ``signoff run signoff/fce_chip.toml`` in full. Fifteen items
failed only on their stale pending rows ("nothing fails under the pending
row"): structure, placement, antenna, equiv, grid, parasitics, corners,
constrained, rtl, exceptions, sdc, macros, power, ir and lvs; those rows
are gone. Mutants and coverage pass. DRC had not reported when this
record was written. Real misses::

  OPEN electrical  slew 130 pins over at slow (worst 6.206 ns, limit 2.507, on
                   u_pool/u_bank0.u_sram/wire3241/A), capacitance 57 over (worst
                   fanout4155/X 1,013 fF, limit 600), fanout 9 on clk_trunk_84710_twin
  OPEN slack       setup/func/slow -3.5681 ns, 71 endpoints (u_alloc.return_line[0]
                   to u_bank0 A_DIN[33], through a nand4_1 into 350 fF);
                   recovery/func/slow -1.7069 ns, 108 endpoints (reset fanout);
                   output_setup spill_data -0.1812 ns; hold/shift -0.582 ns slow,
                   -0.180 ns fast at u_ring_head.u_ack_sync.stage1
  OPEN crossings   other/rst_n: ring_rst_n matches no crossing left to that entry
  OPEN clocks      slew 202 ps (limit 150) at scan_lockup_1/GATE_N, typ corner
  OPEN gatesim     test=reset, seed 2: u_chan2 refused a record completed on
                   fmt_clk edge 66 after reset
  OPEN routing     top_layer: 91 signal nets on TopMetal2

LVS is clean (25 of 26 items, the last only its stale pending row), with
the partitions, SRAMs and pad cells as black boxes; fce_chan's own LVS
passed in its run.

IR drop 0.27% on VDD (3.3 mV) and 0.32% on VSS (3.8 mV) from the pads.

DRC had not reported when this record was written; the kit's decks that
sign-off had run by then (in its ``drc`` folder) hold::

  back     1,322  Pad.fR_M1 to Pad.fR_TM2: recommended pad exit length 7.0 um
             528  metal1/3/4/5_filler_Offgrid: fill off the 5 nm grid
               6  M5.b, M5.e
  extra5   1,229  M2.d, M3.d, M4.d, M5.d: minimum metal area 0.144 um2
  front, wells, extra0 to extra4: none

The off-grid shapes come from the project's fill (``fill.py``): a count of
the fill shapes (datatype 22) on Metal1 to Metal5 of this run's GDS found
67, 0, 62, 73 and 62 polygons with a vertex off the 5 nm grid, where the
keep-outs' sized corners cut the fill pieces, and none under 0.144 um2.
The pieces are now snapped to the grid; the same count on a GDS finished
again from this run's routed layout found none off grid, with the same
number of shapes. That GDS has not been through sign-off. The
minimum-area markers are therefore not fill: they lie inside the four
partitions, spread evenly, although fce_chan's own run reported none, and
their source has not been found. The exit-length markers sit at the pads'
pins.

The electrical and setup misses are nets that grew in detailed routing
beyond the estimate that repair used: the worst slack path is one nand4
whose load rose to 350 fF. They need repair on the routed database with
extracted parasitics, as a scripted ECO stage. The 91 TopMetal2 nets came
from the global router's layer range, which the detailed router reads from
the database; ``route_pre.tcl`` now resets it (run chip-f3).

Own checks on this database: ``make scan-shift`` passes all six chains of
the chip's final netlist (four partition chains of 3,350 flops, the top's
1,003 and 1,004) and fails its spoiled copies. ``make flat-timing`` (slow,
func) gives per instance::

  instance  ins clk_core  ins clk_d4  skew clk_core  crossing clk_d4>clk_core
  u_chan0     5.248         5.80        0.210          -0.656 (miss)
  u_chan1     5.248         5.49        0.210          -0.426
  u_chan2     5.248         5.81        0.210          -0.742 (miss)
  u_chan3     5.248         5.78        0.210          -0.709 (miss)
  top         4.212 (clk_d2 5.015)      0.703          clk_core>clk_d2 3.461, clk_d2>clk_core -1.190 (misses)

The generator's own registers against the top's: 2.974 ns (miss). In
shift, hold inside the partitions misses by up to 0.289 ns (slow) and the
top by 0.508 ns; func setup at the top -2.869 ns and across the boundary
-3.537 ns, the same nets as sign-off's. 110 drivers are partly annotated
in the flat SPEF (parasitics fail).

The crossing figures show that matching ``clk_d4`` to ``clk_core`` at the
partitions' pins was the wrong target: inside the partition the crossing
pairs sit 0.64 to 0.79 ns apart with the pins matched, so the pins need
``clk_d4`` that much ahead, as the north partitions had it in run chip-f1.

Read again after the run
------------------------

Flat timing, with the antenna diodes put back (the final netlists leave
them out, and both SPEFs route through them; 1,413 diodes, 110 nets had
split): the four partitions' ``clk_core`` insertion reads 5.497 to
5.517 ns (5.248 ns to the ps before, from the split port net), the
partitions' crossings ``clk_d4`` to ``clk_core`` -0.410, -0.195, -0.499,
-0.481 ns at the slow corner and 0.211, 0.167, 0.118, -0.172 ns at the
fast one (all within 0.5 ns), and func fast hold -0.159, -0.117 and
-0.076 ns inside u_chan0 to u_chan2 on ``u_rx.frame_errors[5]`` to
``u_ring.snapshot[41]`` and like paths (140 endpoints). Setup: -2.901 ns
in the top, -3.337 ns across the boundary at the slow corner. Shift hold:
-0.091 to -0.111 ns (slow) and -0.214 to -0.254 ns (fast) in the
partitions, -0.530 ns in the top::

  PASS u_chan0  insertion_max clk_core   5.517 ns  3133 sinks, 2 SRAM
  FAIL generator skew_with_top clk_core  2.976 ns  generator and top registers together
  INFO all      spread        clk_core   4.279 ns  1.238 ns in generator to 5.517 ns in u_chan0
  PASS u_chan2  crossing  clk_d4>clk_core  -0.499 ns  1616 pairs, -0.499 to -0.288 ns
  FAIL top      crossing  clk_core>clk_d2   3.462 ns  148 pairs, worst u_clkgen.spill_clear_q

DRC markers, read against the GDS (klayout's Python, counts by layer of
merged shapes):

- The 1,229 minimum-area markers are pieces of fce_chan's own routing,
  mostly lone via pads of 0.20 to 0.21 by 0.29 um, spread evenly over the
  four instances. The finished GDS that sign-off names has no metal shape
  under the minimum area on Metal1 to Metal5. Sign-off's own copy of the
  GDS (``checked.gds`` in its ``drc`` folder) has, inside the partitions,
  no standard cells, no Activ or GatPoly and no via cuts, and lacks about
  a third of their Metal2 area; the same count there gives exactly 1,105,
  66, 57 and 1. The partition's GDS that the top merges is its unfinished
  ``6_final.gds``, as in the partition's own sign-off, and 189 of its 196
  cells appear in the top's GDS with every shape twice (a merge of equal
  cells; the geometry is the same).
- The 1,322 Pad.fR markers (recommended pad exit length, 7 um) touch only
  the kit's IO cells: each cell's pad pin is a 70 by 3 um strip on Metal2
  to TopMetal2, and the cell's own supply bus starts 6.1 to 7 um inside it
  (8.5 um on TopMetal2); no wire of the top touches a marker. A 7 um wire
  out of the pin would short the pin to that bus, so no change of the
  top's routing meets the rule.
