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

![fce_chan placed, run chan-p7](runs/chan-p7.png)

The design is **not signed off**. This checkout holds the specification, the
RTL, the testbench, the constraints of both modes, the flow through
placement of both levels at the real clock, and a first clock tree and
global route of the partition. The top's clock tree, scan chain stitching,
detailed routing, GDS and the full sign-off run come next, and every check
that needs them stands open in `signoff/pending`.

## Targets and results

Figures from commit 0959232 (RTL with `PEND_DEPTH` = 40 and the spill output clear), slow corner
(1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty unless stated.
Placement figures use ideal clocks and estimated wires.

| target | limit | measured | source | state |
|---|---|---|---|---|
| testbench, ten runs at the pins | pass | 10 of 10 pass | `signoff run --only bench`, both levels | met |
| channel throughput | at most 16 cycles per record | 11.50 (worst channel); 5.99 and 7.95 on the two streams of review row R9 | bench run `test=workload` | met |
| line and branch coverage | 90% | passes | `signoff run --only coverage`, both levels | met |
| mutants | 85% of 30, 70% of 20 in control | passes, 4 survivors listed below | `signoff run --only mutants`, both levels | met |
| partition size | 16,000 cells | 15,982 synthesized without buffers and ties, 18,886 placed | run chan-p7 | met |
| top size | 9,000 cells (estimate) | 11,156 placed | run chip-p6 | above the estimate, below the locked ceiling |
| clk_core setup at placement, fce_chan | no worse than -0.36 ns (5%) | +0.365 ns func, +7.751 ns shift | run chan-p7 | met |
| setup at placement, fce_chip | no worse than -0.36 ns (5%) | clk_core -0.035 ns and spill_clk -0.010 ns func, +4.903 ns shift | run chip-p6 | met |
| setup and hold slack at sign-off, both modes and corners | 0 | not run | no routed layout | open |
| clock insertion, pad to any flop or SRAM | 6.0 ns (1.6 ns planned inside a partition) | inside fce_chan 1.69 ns at most from its clock port; pad to flop not run | run chan-c2 (global route) | open: 0.09 ns over the partition's share, top tree not built |
| skew within a domain / between crossing domains | 0.8 ns / 0.5 ns | fce_chan: clk_core 0.21 ns, clk_d4 0.03 ns, clk_d4 to clk_core pairs 0.16 ns; top not run | run chan-c2 (global route) | open until the top's tree and both modes |
| partition utilization at RTL freeze | 52% | 57.8% of a 960 um square | run chan-p7 | open (outline not fixed) |
| channels between partitions | at most 50 um | 50 um | floorplan, `make check-floorplan` | met |
| routing layers | Metal1 to Metal5 in the partition, to TopMetal1 at the top | set in the flow and checked | `make check-floorplan` | met |
| static IR drop | 3% per rail, 1.5% per level | not run | no routed layout | open |
| DRC and LVS | clean | not run | no GDS | open |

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
and scan targets, and runs early sign-off on both levels. Other targets:

| target | what it does |
|---|---|
| `make chan-place`, `make chip-place` | synthesis, floorplan and placement of a level |
| `make chan-report`, `make chip-report` | timing per mode and the layout picture |
| `make chan-cells` | cell counts of the partition's synthesis |
| `make chan-cts`, `make chan-grt` | clock tree and global route of the partition |
| `make chan-clock-report` | insertion delay and skew per clock of the partition (CLOCK_STAGE=4_cts or 5_1_grt) |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make units` | the unit benches of the RTL units |
| `make model` | the Murphi models and the check that the bench's cases match the reference model |

`build/` holds every result and is never committed. A stage runs again when
the content of its inputs changes.
