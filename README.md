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

![fce_chip, finished GDS of run chip-g7](runs/chip-g7.png)

The partition `fce_chan` is signed off: runs chan-f7 and chan-f8 pass
every check in both modes (`SIGNOFF PASS`, 30 passed, and 31 with the
release bars), chan-f8 built in a new checkout with an empty build folder
(`runs/chan-f8.rst`). The top `fce_chip` meets every sign-off check but
one on that partition: run chip-g7 (`runs/chip-g7.rst`), the flow at this
commit, closes setup at the slow corner (+0.026 ns, against -0.188 ns in
runs chip-g5 and chip-g8) now that every round of the repair after
routing works on the extracted parasitics, and its full sign-off
(`--record`) passes slack, electrical, clocks, crossings, IR drop, the
gate-level bench, coverage and mutants; the routing item stays open on
sign-off's count of the bond pads' own TopMetal2 shapes, a 'tool:' row
(`SIGNOFF OPEN fce_chip: 30 passed; open: routing`, DRC 0 markers). The project's flat timing of run chip-g7 meets setup and hold
in every region, both modes, both corners; the top's clk_core skew (0.943
ns) and the generator's (3.280 ns) stay open in `signoff/pending` with
their causes. Release 1.0 is commit a73d528, recorded in
`runs/release-1.0.rst`: the flow of commit e093e90, built as runs chan-f8
and chip-g7; its release run of the top fails on the open routing row, as
any run must while that row stands. `make signoff` from a clean checkout
of a73d528 with an empty build folder (runs chan-f9 and chip-g9,
`runs/chip-g9.rst`) rebuilt both levels byte for byte: the same verdicts,
and every recorded figure equal to the record's.

Release 1.1, under way, takes the last open target, the top's clock skew.
The clock generator became an island at the root of the clk_core tree
(its own synchronizer of `rst_n`, the spill outputs' clear moved to the
reset generator; an RTL change after the freeze), and the top's clock
step was split by purpose and given a balance of the clk_core tree. Run
chip-h1 (commit 986f23b, routed, flat timing only, `runs/chip-h1.rst`)
brings the generator's skew from 3.280 to 0.005 ns with no timed path
to another tree, and the top's clk_core skew in func from 0.943 to 0.584
ns slow, but misses the limit in shift (0.828 ns) and in one crossing
(clk_d2 into clk_core, 0.530 ns against 0.5), both from the clk_d2 tree.
Release 1.1 is not recorded: the top of the island has not been signed
off, and the figures below stay those of release 1.0 unless a row names
run chip-h1.

## Targets and results

Slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty
unless stated; hold at the fast corner (1.32 V, -40 C). Sign-off figures
come from `signoff run` on the routed layouts, with parasitics extracted
by sign-off itself; flat figures from the project's flat timing of both
final netlists and SPEFs.

| target | limit | measured | run | state |
|---|---|---|---|---|
| testbench, ten runs at the pins | pass | 15 of 15 items (fce_chan), 14 of 14 (fce_chip) | chan-f8, chip-g7 | met |
| channel throughput | at most 16 cycles per record | 11.50 (worst channel) | chan-f5 | met |
| line and branch coverage | 90% | fce_chan 99.2%, 98.9%; fce_chip 99.4%, 99.2% | chan-f4, chip-f8 (passed again in chan-f8, chip-g7) | met |
| mutants | 85% of 30, 70% of 20 in control | passed at both levels | chan-f8, chip-g7 | met |
| partition size | about 16,000 cells | 15,982 synthesized without buffers and ties (17,650 with them), 22,225 placed after routing | chan-f8 | met |
| chip size | about 73,000 placed cells | 72,961 synthesized without buffers and ties (80,810 with them), 104,594 placed (see Size) | chan-f8, chip-g7 | met in logic, placed count explained |
| partition outline | 1,026,007 um2 | 1,012.80 x 1,013.04 um | chan-f5 | met |
| die | 9,841,776 um2 | 2,856 x 3,446 um | chip-g7 | met |
| setup, fce_chan, all endpoints | 0 | func +0.476 slow, +2.111 typ, +2.304 fast; shift +7.753 slow (table below) | chan-f8, chan-f10 | met |
| hold, fce_chan, all endpoints | 0 | func +0.216 slow, +0.075 typ, +0.007 fast; shift the same (table below) | chan-f8, chan-f10 | met |
| DRC, LVS, IR, fce_chan | clean, 1.5% | 0 markers, LVS clean, 0.054% (0.64 mV) | chan-f8 | met |
| setup, fce_chip, all endpoints | 0 | func +0.026 slow, +0.513 typ, +0.773 fast; shift +4.580 slow (runs chip-g5 and chip-g8: -0.188 ns slow at u_pool/u_bank0's A_DIN[26]) | chip-g7 | met |
| hold, recovery, removal, fce_chip, all endpoints | 0 | func +0.283 slow, +0.179 typ, +0.074 fast, shift the same; recovery and removal met | chip-g7 | met |
| spill output budget | 5.7 ns | met (run chip-g2: -0.100 ns at spill_data[8]) | chip-g7 | met |
| pins over slew or capacitance, fce_chip | 0 | 0 at every corner (run chip-f9: 10 and 6; run chip-g4: a fanout of 9 on the trunk's last buffer) | chip-g7 | met |
| clock-pin slew, typical | 150 ps | every pin within (run chip-g2: 939 ps at u_pool/rsp_valid[3]/CLK) | chip-g7 | met |
| DRC, fce_chip | clean | 0 markers (run chip-f9: 2 M5.b, 2 M5.e at the partitions' edges); 0 router violations | chip-g7 | met |
| LVS, fce_chip | clean | 25 of 25 items | chip-g7 | met |
| static IR drop, fce_chip | 1.5% per rail | 0.41% (4.91 mV on VDD) from the pads | chip-g7 | met |
| routing layers | Metal5 in the partition, TopMetal1 at the top | no signal wire or via above TopMetal1 (own check, run chip-g7); sign-off counts the 86 bond pads' TopMetal2 pins (tried again in runs chip-g4, chip-g5 and chip-g7: the same) | chip-g7 | met by the own check; sign-off row 'tool:' |
| clock insertion, pad to any register | 6.0 ns | partitions 4.16 to 4.20 ns (clk_core), 4.28 ns in shift; top 4.63 ns; generator 4.53 ns | chip-g7, flat | met |
| skew per domain and instance, both modes | 0.8 ns | partitions 0.22 ns func, 0.34 ns shift; top clk_d2 0.43 ns; top clk_core 0.584 ns func slow, 0.283 fast, **0.828 ns shift slow**, 0.442 shift fast; generator's island 0.005 ns, with no timed path to another tree (release 1.0, run chip-g7: top clk_core 0.943 ns, generator 3.280 ns) | chip-h1, flat | **open** in the top, shift |
| crossing skew clk_core to clk_d2 or clk_d4 | 0.5 ns | partitions clk_d4 to clk_core up to 0.24 ns; top clk_core to clk_d2 -0.485 ns, **clk_d2 to clk_core +0.530 ns** slow (run chip-g7: +0.455 and -0.438 ns) | chip-h1, flat | **open** in the top |
| flat setup and hold across the hierarchy, register to register and at the ports, by region | 0 | met in every region, both modes, slow and fast: setup top +0.067 ns, boundary +0.147 ns, partitions +0.446 ns; fast hold partitions +0.010 ns, top +0.077 ns, boundary +0.113 ns (run chip-g3: -0.021 and -0.053 ns inside two partitions) | chip-g7, flat | met |
| partition clock pin budget | 0.15 ns between clk_core and clk_d4 | north pair 0.121 ns slow (flat timing) | chip-g7 | met |
| scan chains | one per partition, two in the top, shifted through | six chains of the final netlist shift as traced; described for test link by link | chip-g7 | met |

Worst slack of the partition by mode and corner over all endpoints,
registers, inputs and outputs alike (sign-off's setup_slack_MODE_CORNER
and hold_slack_MODE_CORNER figures, run chan-f8 and its rebuild chan-f10,
ns). The typical and fast corners and shift are set by the output ports
(u_port's req_data registers into req_data); over register and input
endpoints alone they read +2.138, +2.529 and +9.191 ns, the figures that
this table gave up to release 1.0:

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow | +0.476 | +0.216 |
| func | typical | +2.111 | +0.075 |
| func | fast | +2.304 | +0.007 |
| shift | slow | +7.753 | +0.216 |
| shift | typical | +8.174 | +0.075 |
| shift | fast | +8.415 | +0.007 |

Worst slack of the top by mode and corner over all endpoints (sign-off's
setup_slack_MODE_CORNER and hold_slack_MODE_CORNER figures, run chip-g7,
ns):

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow | +0.026 | +0.283 |
| func | typical | +0.513 | +0.179 |
| func | fast | +0.773 | +0.074 |
| shift | slow | +4.580 | +0.283 |
| shift | typical | +5.347 | +0.179 |
| shift | fast | +5.848 | +0.074 |

Recovery and removal pass at every corner.

### Size

The plan estimates about 73,000 placed cells, 16,000 per partition and
9,000 in the top. Synthesis gives 15,982 and 9,033 cells without buffers
and ties (72,961 in the chip), as planned. Placed after routing there are
22,225 per partition and 15,694 in the top, 104,594 in the chip (`make
cells`, runs chan-f8 and chip-g7; sign-off counts 15,580 in the top,
without the pad ring's cells):

| level | synthesized | ties | clock tree | hold | repair | antenna | placed |
|---|---|---|---|---|---|---|---|
| fce_chan | 16,649 | 685 | 362 | 1,498 | 2,902 | 129 | 22,225 |
| fce_chip (top) | 9,603 | 581 | 366 | 1,794 | 2,638 | 712 | 15,694 |

The placed count adds the tie cells that every flop without a reset and
every constant pin needs, the clock trees, the hold delay cells (most at
the SRAM inputs and at the partitions' response inputs, whose budget
allows 0 ns of hold), the buffers of design and timing repair (the long
wires of the top and the partitions' fanout), and antenna diodes. Neither
the function nor the padding was changed to meet the estimate.

The "synthesized" column counts the cells that kept their synthesis
names, resized ones among them, so it includes synthesis's own buffers.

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

The RTL was frozen at commit 9fa4320 (`runs/rtl-freeze.rst`), and no RTL
changed in the closure runs of release 1.0. For release 1.1 the clock
generator and the reset generator changed (commit 56d151f, for the clock
skew of `runs/closure-3-clock.rst`): the generator synchronizes `rst_n`
for its dividers itself and the spill outputs' clear is formed in the
reset generator on the top's clk_core tree. The partition did not change.

## Closure

Each class of the closure has a record in `runs/` with its cause, fix,
report lines and figures before and after: the flow against sign-off
(`closure-1-flow.rst`), the top's data paths (`closure-2-array.rst`), the
clock structure (`closure-3-clock.rst`), the partition's clock pin budget
(`closure-4-boundary.rst`), hold in shift and into the divided clocks
(`closure-5-hold.rst`), resets (`closure-6-reset.rst`), electrical
(`closure-7-electrical.rst`), the Metal5 markers (`closure-8-drc.rst`),
the shapes above TopMetal1 (`closure-9-toplayer.rst`) and the flat figures
(`closure-10-flat.rst`); release 1.1's clock work is in `chip-x3.rst` (the
generator's island and the balance, judged at global route),
`chip-g7-island.rst` (the island check on release 1.0's netlist) and
`chip-h1.rst`. Runs chip-g1 and chip-g2 carry the changes, runs
chip-g3 to chip-g8 and chan-f6 to chan-f8 the later ones (`runs/chip-x2.rst`
is a probe of the clock steps on run chip-g3's placement; run chip-g6, a
third round of the repair after routing, stopped on EST-0104 and was
reverted; run chip-g7 made every round repair on the extracted
parasitics, and run chip-g8 rebuilt run chip-g5 beside it). Runs chan-f9 and chip-g9
are `make signoff` from a clean checkout of release 1.0.

## Own checks

Each is seen to fail on a spoiled input, which the same target runs.

| check | target | state |
|---|---|---|
| floorplan and scan targets | `make check-floorplan`; in CI on the CI placement | passes on both levels (chip-g7), ten spoiled scan cases, a flipped bank and swapped fail pads rejected |
| scan shift simulation through every chain | `make scan-shift` | both levels pass (chip-g7), spoiled netlists rejected |
| scan chain description for test | `make scan-description` | six chains, every link found in the final netlist (chip-g7); a skipped flop and a garbled record rejected |
| four-state reset simulation | `make four-state` | passes at commit d00326b, with the spill outputs zero 16 cycles into the power-up reset; uncleared dividers rejected |
| unit benches | `make units` | every bench passes but one check: clk_gen_tb's bypass hand-back check ("divided clock edge off a clk_core edge" when test_mode falls with rst_n low) fails once in each of its 11 runs, since test_mode now holds the generator's own reset inactive as it held core_sync_rst_n before; the chip's behaviour at the pins is unchanged and the specification has the tester apply both resets after a scan session. A listed miss |
| flat timing across the hierarchy, both modes, slow and fast, and capture | `make flat-timing`, `make flat-negative`, `make flat-capture` | flat timing on chip-g7 (its figures in the table above), with `make flat-negative`'s four spoiled cases failing as they must; capture on chip-g7: setup +4.67 ns slow, hold +0.010 ns fast, met |
| insertion, skew and crossing per instance; the generator's island joined to no other tree | part of `make flat-timing`; the island check fails on run chip-g7's netlist (33 register pairs, `runs/chip-g7-island.rst`) and on a spoiled case in `make flat-negative` | on chip-h1: island 0 pairs, skew and crossing as in the table above (two misses) |
| hand-off views read back | `make handoff-check` | both levels pass (chip-g7); a renamed LEF pin and a dropped SPEF net rejected |
| no signal wiring above TopMetal1 outside the bond pads | `make top-layer-check` | passes (chip-g7); a DEF with one TopMetal2 wire rejected |

## Documents

- `doc/plan.rst`: the specification, with formats, units, clocks, resets,
  floorplan and the derived sizes, budgets and constraints.
- `doc/interface.rst`: the pins, their timing, the fail and spill protocols,
  the register ring and the outcome wherever requests meet.
- `doc/integration.rst`: what chip integration and the site board need:
  pads by edge, supplies, board, the FMT_CLK round trip, reset order, the
  ring, scan settings, open items.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs (`runs.csv`), the sign-off record
  (`signoff.csv`) and a record of each run that decided something.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below (outside CI); `SIGNOFF_FLAGS=--record` keeps the figures in `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, scan description) |
| `make final-reports` | timing reports per level, mode and corner with port budgets and per-instance clock figures |
| `make cells`, `make chip-picture` | cell counts against the estimate; the picture of the finished chip |
| `make scan-shift`, `make flat-timing`, `make flat-negative`, `make four-state`, `make check-floorplan` | the own checks |
| `make chan-report`, `make chip-report` | timing per mode and the layout picture of a stage (REPORT_STAGE) |
| `make chan-clock-report` | insertion delay and skew per clock of the partition (CLOCK_STAGE) |
| `make units` | the unit benches of the RTL units |
| `make model` | the Murphi models and the check that the bench's cases match the reference model |

`build/` holds every result and is never committed. A stage runs again when
the content of its inputs changes.
