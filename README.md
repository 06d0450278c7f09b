# Dezful-FCE

Dezful-FCE is a four-channel compressed fail-address capture chip for memory
testers, built in IHP SG13G2 at 140 MHz. Each of four test sites sends 40-bit
fail records (row, column and fail mask). A channel merges a record into a line
that already holds its row and column, keeps new addresses in 512 hashed
buckets with overflow chains in a shared pool of 1,024 lines, and spills lines
out of a 16-bit port when a chain is full, when the pool is empty or when the
tester asks for a drain. Four hardened channel partitions (`fce_chan`) sit in a
2x2 array under the top (`fce_chip`), which holds the overflow pool, the spill
unit, the clock generator and the pad ring.


The design is **not signed off**. This checkout holds the specification, the
frozen RTL, the testbench, the constraints of both modes, and the flow of
both levels from RTL to GDS with stitched scan chains, clock trees, routing,
extraction and hand-off views. The partition `fce_chan` is signed off: its
recorded full run passes every check in both modes (run chan-f4: SIGNOFF
PASS, 28 passed; rebuilt from an empty build folder in run chip-f8: SIGNOFF
PASS, 29 passed). The top `fce_chip` routes without overflow or
detailed-route violations, with its logic held in the strip north of the
array and the south partitions' buses over the north partitions on
TopMetal1. Its last full sign-off is run chip-f8 (`runs/chip-f8.rst`):
SIGNOFF OPEN, 26 items passed, LVS, clocks, crossings, IR drop and the
gate-level bench among them; open are routing (86 nets with shapes above
TopMetal1, all at the bond pads), DRC (4 Metal5 spacing markers at the
partitions' edges; the minimum-area pieces of run chip-f7 are gone since
extraction no longer strips the router's patches), slack (func setup
-0.394 ns, hold -0.200 ns into clk_d2, shift hold -0.152 ns) and
electrical (19 pins over slew). Since run chip-f8 the flow puts repeaters
on the top's long clock branches and buffers the drivers that the routed
nets leave over their limits; run chip-f9 (`runs/chip-f9.rst`), judged by
sign-off's slack and electrical items only, clears func hold and output
setup and leaves setup at -0.276 ns, recovery at -0.281 ns, shift hold at
-0.111 ns and 10 pins over slew; its full sign-off is next.
Every open item stands in `signoff/pending`.

![fce_chip routed, run chip-f8](runs/chip-f8.png)

## Targets and results

Slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty
unless stated; hold at the fast corner (1.32 V, -40 C). Sign-off figures
come from `signoff run` on the routed layouts, with parasitics extracted
by sign-off itself.

| target | limit | measured | source | state |
|---|---|---|---|---|
| testbench, ten runs at the pins | pass | 15 of 15 items (fce_chan), 14 of 14 (fce_chip) | `signoff run`, both levels | met |
| channel throughput | at most 16 cycles per record | 11.50 (worst channel); 5.99 and 7.95 on the two streams of review row R9 | bench run `test=workload` | met |
| line and branch coverage | 90% | fce_chan 99.2%, 98.9%; fce_chip 99.4%, 99.2% | `signoff run` | met |
| mutants | 85% of 30, 70% of 20 in control | fce_chan 93.3%, 95.0%; fce_chip 86.7%, 100% | `signoff run` | met |
| partition size | 16,000 cells | 15,982 synthesized without buffers and ties, 22,221 placed after tree, hold repair and routing | run chan-f4 | met |
| partition outline at RTL freeze | 52% of cells and banks | 1,012.80 x 1,013.04 um (52.0% for run chan-p7's placement; 58.9% with the tree and repair buffers of run chan-f2) | `doc/plan.rst`, Sizes and margins | met |
| die | holds the array, the top strip and the pad ring | 2,856 x 3,446 um, 9,841,776 um2 | `doc/plan.rst` | met |
| setup, fce_chan, all modes and corners | 0 | func +0.488 ns slow, +2.088 typ, +2.290 fast; shift +7.954 slow | sign-off, run chan-f4 | met |
| hold, fce_chan | 0 | func +0.014 ns fast, +0.087 typ, +0.241 slow; shift +0.014 fast | sign-off, run chan-f4 | met |
| DRC and LVS, fce_chan | clean | 0 DRC markers (density left to the chip), LVS clean, 0 router violations | sign-off, run chan-f4 | met |
| static IR drop, fce_chan | 1.5% per rail | 0.06% (0.74 mV) over the TopMetal1 pins | sign-off, run chan-f4 | met |
| clock inside fce_chan | 1.6 ns share, 0.8 ns skew | passes sign-off's clocks item (16 of 16); latency 1.47 ns, skew 0.20 ns, port skew 0.14 ns in run chan-f2 | sign-off, runs chan-f2 and chan-f4 | met |
| scan chains | one per partition, two in the top, shifted through | fce_chan: 3,350 flops, 2 lockups; top: 1,003 and 1,004 flops, 4 lockups; all six chains of the chip's final netlist shift as traced | scan shift (`make scan-shift`'s commands) on run chip-f8, `make check-floorplan` | met |
| fce_chip routing and sign-off | all checks | routed (0 detailed-route and 0 antenna violations), GDS with seal ring and fill; SIGNOFF OPEN with 26 items passed, LVS, clocks, crossings, gate-level bench and IR drop (0.33%) among them; open: slack (func setup -0.394 ns slow; func hold +0.079 slow, -0.132 typ, -0.200 fast into clk_d2; spill_data output setup -0.089 ns; shift hold -0.120 slow, -0.139 typ, -0.152 fast), electrical (19 pins over slew, 14 over capacitance, slow), routing (86 nets with shapes above TopMetal1, all at the bond pads), DRC (2 M5.b and 2 M5.e at the partitions' edges; no minimum-area marker) | sign-off, run chip-f8 | open |
| clock insertion, pad to any flop or SRAM | 6.0 ns | clk_core 4.06 to 4.25 ns and clk_d4 up to 3.96 ns at the four partitions, 4.40 ns (clk_d2 4.66 ns) in the top (slow, routed and extracted, antenna diodes put back) | flat timing on run chip-f8 | met |
| skew within a domain, per instance and mode | 0.8 ns | partitions 0.22 ns (func), 0.33 ns (shift); top clk_core 0.795 ns func slow, 1.077 ns shift slow (u_ring_head.pool_empty_seen to u_spill.word[1], clk_d2's registers late); the generator 3.08 ns, its two dividers on the trunk's end and its other registers at the top's latency | as above | open |
| crossing skew clk_core to clk_d2 or clk_d4, per instance | 0.5 ns | clk_d4 to clk_core 0.15 to 0.31 ns in the partitions (slow), within 0.22 ns (fast); top clk_core to clk_d2 0.747 ns, clk_d2 to clk_core -0.714 ns (slow; fast 0.631 and -0.598 ns) | as above | met in the partitions, open in the top |
| flat setup and hold across the hierarchy | 0 | func slow setup -0.041 ns (top), -0.886 ns (boundary, the pool's rsp_data nets to the south partitions); func fast hold -0.116 ns inside u_chan0 and u_chan2, -0.311 ns in the top; shift hold -0.146 ns (top, slow), -0.123 ns (u_chan0 and u_chan2, fast), -0.263 ns (top, fast) | as above | open |
| channels between partitions | 50 um | 49.92 and 49.98 um | `make check-floorplan` | met |
| routing layers | Metal1 to Metal5 in the partition, to TopMetal1 at the top | the routed top holds no signal wire on TopMetal2 (the repair step's DEF count after each routing step, run chip-f8); sign-off counts 86 nets with shapes above TopMetal1, all at the bond pads | sign-off `routing` | met in the partition, open at the top |

Survivors of the mutant draw, each read against the RTL and the
specification, and listed here because no test at the pins can catch them:

| level | mutant | why it survives |
|---|---|---|
| fce_chan | slot 1 `read_addr[1]` stuck in the drain branch | the stale address goes out only with EVICT and APPEND, whose address the pool ignores |
| fce_chan | `~slot_active[1]` stuck in the kept-chain select | equivalent: the busy-bucket check already keeps such a record out of L3 |
| fce_chan | slot 0 `tag` stuck (control) | delays the drain's bucket walk by at most one record's time, an order the specification leaves free |
| fce_chip | `u_port.lookup_rsp_valid` without its reset | equivalent: the register loads the pool's low `rsp_valid` on both edges before the reset releases |
| fce_chip | `u_core_mux.select` inverted | equivalent: both data inputs of that mux are one net |
| fce_chip | two mutants of the pool banks' round-robin arbiter | change only the order of service under contention, which the specification leaves free |


## RTL freeze

The RTL is frozen at commit 9fa4320 (`runs/rtl-freeze.rst`), with
coverage and mutants passing at both levels. Later RTL changes need a
reason from a report, a review row or a failing test.

## Own checks

Each is seen to fail on a spoiled input, which the same target runs.

| check | target | state |
|---|---|---|
| floorplan and scan targets (outline, banks, pins, channels, each channel's fail pads beside its partition, chains, lockups, chain ends and crossing sources, scan enable) | `make check-floorplan`; in CI on the CI placement | passes on both levels (run chan-f4, 18 items; run chip-f5's placement, 54 items) and in CI; ten spoiled scan cases, a flipped bank and swapped west fail pads rejected |
| scan shift simulation through every chain of the final netlist | `make scan-shift` | both levels pass (run chip-f8: six chains), spoiled netlists rejected |
| four-state reset simulation, no control output unknown after reset | `make four-state` | passes; a copy with uncleared dividers is rejected |
| flat timing across the hierarchy, both modes, slow and fast | `make flat-timing`, `make flat-negative` | run on both final netlists and SPEFs; the antenna diodes that the final netlists leave out and the SPEFs route through (1,413 on run chip-f2) are put back before the SPEFs are read, and one that cannot be placed fails; misses in the table above; its four spoiled cases fail, and so do a SPEF naming a diode on a missing net and a missing diode cell |
| insertion and skew per partition instance, both modes | part of `make flat-timing` | as above, figures in the table of targets; each partition port's arrival and each clock's spread across regions are printed as information |

## Documents

- `doc/plan.rst`: the specification, with formats, units, clocks, resets,
  floorplan and the derived sizes, budgets and constraints.
- `doc/interface.rst`: the pins, their timing, the fail and spill protocols,
  the register ring and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that
  decided something.

## Tools

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS is a sign-off), Yosys with
its built-in slang front end, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` (default `/opt/orfs/flow`), Verilator 5, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`). `make
model` also needs the Debian package `rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs lock, design, bench, coverage and mutants at both levels with `signoff`, takes
`fce_chan` through global placement with the flow's checks (each shown to fail
on a spoiled input from `tests/cases`), holds that placement to the floorplan
and scan targets with the spoiled scan cases, and runs early sign-off on
both levels. Other targets:

| target | what it does |
|---|---|
| `make chan-gds`, `make chip-gds` | a level from RTL through synthesis, floorplan, scan stitching, placement, clock tree, global and detailed routing, fill, extraction and GDS; at the top, detailed routing is followed in the router's session by extraction, repair of slew, capacitance and setup against the extracted parasitics, and routing of the changes (`flow/fce_chip/route_post.tcl`) |
| `make chan-abstract` | the partition's LEF and one Liberty view per corner, each in a session of its own, from the final database and its SPEF |
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below (outside CI) |
| `make scan-shift`, `make flat-timing`, `make flat-negative`, `make four-state`, `make check-floorplan` | the own checks |
| `make chan-report`, `make chip-report` | timing per mode and the layout picture of a stage (REPORT_STAGE) |
| `make chan-clock-report` | insertion delay and skew per clock of the partition (CLOCK_STAGE) |
| `make units` | the unit benches of the RTL units |
| `make model` | the Murphi models and the check that the bench's cases match the reference model |

`build/` holds every result and is never committed. A stage runs again when
the content of its inputs changes.
