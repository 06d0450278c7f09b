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

![fce_chip, finished GDS of run chip-g2](runs/chip-g2.png)

The partition `fce_chan` is signed off: run chan-f5 passes every check in
both modes (`SIGNOFF PASS`, 29 passed) and its release run passes too (31
passed, its fault caught). The top `fce_chip` is **not signed off**. Its
full sign-off of run chip-g2 (`runs/chip-g2.rst`) ends SIGNOFF FAIL with 26 items passed; LVS, DRC (0 markers),
electrical, IR drop, crossings, the gate-level bench, coverage and mutants
pass, and it left open: setup -0.084 ns into the clock generator's dividers and -0.100 ns at
the `spill_data[8]` output (slow), clock slew at one pool register in the
array's channel (939 ps at the typical corner), the top's and the
generator's skew in the flat clock figures, -0.007 ns of flat fast hold at
an SRAM input inside two partitions, and sign-off's count of the bond
pads' own TopMetal2 shapes, which the row names a tool matter.
Its DRC and electrical items failed only on pending rows that nothing
failed under any more, and its clocks item on one pin; with `signoff/pending`
brought up to date, those items rerun (`--only electrical,clocks,slack,routing`)
end with electrical passing and routing, slack and clocks open, nothing
failed. Release 1.0 is recorded in `runs/release-1.0.rst`: the partition's
release run passes, the top's fails on the open items above. Release 1.0
is the commit that adds that record.
The flow at this commit adds one step to run chip-g2's: placement keeps
the pool's registers in the top strip (run chip-g3, `runs/chip-g3.rst`).
On that build sign-off's slack, clocks and electrical items pass (setup
+0.002 ns, hold +0.084 ns, no clock pin over its slew), judged with
`--only`; its full sign-off had not ended at landing, so the full figures
below are run chip-g2's unless a row names run chip-g3. Run chip-g2 was
built by the flow at commit 4520cb4. What stands open now is in
`signoff/pending` with its figure and cause: the top's clk_core skew
(0.877 ns) and the generator's (3.133 ns) in the flat clock figures, flat
fast hold inside u_chan0 and u_chan2 (-0.021 ns func, -0.053 ns shift),
and sign-off's count of the bond pads' own TopMetal2 shapes (a 'tool:'
row).

## Targets and results

Slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty
unless stated; hold at the fast corner (1.32 V, -40 C). Sign-off figures
come from `signoff run` on the routed layouts, with parasitics extracted
by sign-off itself; flat figures from the project's flat timing of both
final netlists and SPEFs.

| target | limit | measured | run | state |
|---|---|---|---|---|
| testbench, ten runs at the pins | pass | 15 of 15 items (fce_chan), 14 of 14 (fce_chip) | chan-f5, chip-g2 | met |
| channel throughput | at most 16 cycles per record | 11.50 (worst channel) | chan-f5 | met |
| line and branch coverage | 90% | fce_chan 99.2%, 98.9%; fce_chip 99.4%, 99.2% | chan-f4, chip-f8 (passed again in chan-f5, chip-g2) | met |
| mutants | 85% of 30, 70% of 20 in control | passed at both levels | chan-f5, chip-g2 | met |
| partition size | about 16,000 cells | 15,982 synthesized without buffers and ties (17,650 with them), 22,203 placed after routing | chan-f5 | met |
| chip size | about 73,000 placed cells | 72,961 synthesized without buffers and ties (80,810 with them), 104,201 placed (see Size) | chan-f5, chip-g2 | met in logic, placed count explained |
| partition outline | 1,026,007 um2 | 1,012.80 x 1,013.04 um | chan-f5 | met |
| die | 9,841,776 um2 | 2,856 x 3,446 um | chip-g2 | met |
| setup, fce_chan | 0 | func +0.544 slow, +2.111 typ, +2.303 fast; shift +7.746 slow | chan-f5 | met |
| hold, fce_chan | 0 | func +0.217 slow, +0.075 typ, +0.006 fast; shift the same | chan-f5 | met |
| DRC, LVS, IR, fce_chan | clean, 1.5% | 0 markers, LVS clean, 0.054% (0.65 mV) | chan-f5 | met |
| setup, fce_chip | 0 | func +0.002 ns slow, +0.556 typ, +0.794 fast; shift +4.590 slow (run chip-g2: -0.100 ns slow) | chip-g3 | met |
| hold, recovery, removal, fce_chip | 0 | func +0.291 slow, +0.220 typ, +0.084 fast, shift the same; recovery and removal met | chip-g3 | met |
| spill output budget | 5.7 ns | met (run chip-g2: -0.100 ns at spill_data[8]) | chip-g3 | met |
| pins over slew or capacitance, fce_chip | 0 | 0 at every corner (run chip-f9: 10 and 6) | chip-g2 | met |
| clock-pin slew, typical | 150 ps | every pin within (run chip-g2: 939 ps at u_pool/rsp_valid[3]/CLK) | chip-g3 | met |
| DRC, fce_chip | clean | 0 markers (run chip-f9: 2 M5.b, 2 M5.e at the partitions' edges); 0 router violations | chip-g2 | met |
| LVS, fce_chip | clean | 25 of 25 items | chip-g2 | met |
| static IR drop, fce_chip | 1.5% per rail | 0.42% (5.06 mV) from the pads | chip-g2 | met |
| routing layers | Metal5 in the partition, TopMetal1 at the top | no signal wire or via above TopMetal1 (own check); sign-off counts the 86 bond pads' TopMetal2 pins | chip-g2 | met by the own check; sign-off row 'tool:' |
| clock insertion, pad to any register | 6.0 ns | partitions 4.04 to 4.12 ns (clk_core), top 4.91 ns, generator 4.34 ns | chip-g2, flat | met |
| skew per domain and instance, both modes | 0.8 ns | partitions 0.22 ns func, 0.38 ns shift; top clk_d2 0.32 ns; top clk_core 0.877 ns (run chip-g2: 1.306); generator 3.133 ns | chip-g3, flat | open in the top |
| crossing skew clk_core to clk_d2 or clk_d4 | 0.5 ns | partitions clk_d4 to clk_core up to 0.29 ns; top clk_core to clk_d2 0.459 ns, clk_d2 to clk_core -0.348 ns | chip-g3, flat | met |
| flat setup and hold across the hierarchy | 0 | setup met in both modes (top +0.130 ns, boundary +0.102 ns); fast hold -0.021 ns (func) and -0.053 ns (shift) inside u_chan0 and u_chan2, top +0.095 ns | chip-g3, flat | open inside the partitions |
| partition clock pin budget | 0.15 ns between clk_core and clk_d4 | north pair 0.051 ns slow, 0.048 ns fast after repair | chip-g2 | met |
| scan chains | one per partition, two in the top, shifted through | six chains of the final netlist shift as traced; described for test link by link | chip-g2 | met |

Worst slack of the top by mode and corner (sign-off, run chip-g2, ns):

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow | -0.100 (spill_data[8] output; registers -0.084 at u_clkgen.div4_q) | +0.261 |
| func | typical | +0.449 | +0.184 |
| func | fast | +0.741 | +0.127 |
| shift | slow | +4.631 | +0.149 |
| shift | typical | +5.450 | +0.184 |
| shift | fast | +5.960 | +0.127 |

Recovery and removal pass at every corner.

### Size

The plan estimates about 73,000 placed cells, 16,000 per partition and
9,000 in the top. Synthesis gives 15,982 and 9,033 cells without buffers
and ties (72,961 in the chip), as planned. Placed after routing there are
22,203 per partition and 15,389 in the top, 104,201 in the chip (`make
cells`, run chip-g2):

| level | synthesized | ties | clock tree | hold | repair | antenna | placed |
|---|---|---|---|---|---|---|---|
| fce_chan | 16,649 | 685 | 362 | 1,475 | 2,902 | 130 | 22,203 |
| fce_chip (top) | 9,603 | 581 | 382 | 1,422 | 2,611 | 790 | 15,389 |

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

The RTL is frozen at commit 9fa4320 (`runs/rtl-freeze.rst`). No RTL
changed in the closure runs.

## Closure

Each class of the closure has a record in `runs/` with its cause, fix,
report lines and figures before and after: the flow against sign-off
(`closure-1-flow.rst`), the top's data paths (`closure-2-array.rst`), the
clock structure (`closure-3-clock.rst`), the partition's clock pin budget
(`closure-4-boundary.rst`), hold in shift and into the divided clocks
(`closure-5-hold.rst`), resets (`closure-6-reset.rst`), electrical
(`closure-7-electrical.rst`), the Metal5 markers (`closure-8-drc.rst`),
the shapes above TopMetal1 (`closure-9-toplayer.rst`) and the flat figures
(`closure-10-flat.rst`). Runs chip-g1 and chip-g2 carry the changes.

## Own checks

Each is seen to fail on a spoiled input, which the same target runs.

| check | target | state |
|---|---|---|
| floorplan and scan targets | `make check-floorplan`; in CI on the CI placement | passes on both levels (chip-g2), ten spoiled scan cases, a flipped bank and swapped fail pads rejected |
| scan shift simulation through every chain | `make scan-shift` | both levels pass (chip-g2), spoiled netlists rejected |
| scan chain description for test | `make scan-description` | six chains, every link found in the final netlist (chip-g2); a skipped flop and a garbled record rejected |
| four-state reset simulation | `make four-state` | passes; uncleared dividers rejected |
| flat timing across the hierarchy, both modes, slow and fast, and capture | `make flat-timing`, `make flat-negative`, `make flat-capture` | run on chip-g2, misses in the table above; spoiled cases fail |
| insertion, skew and crossing per instance | part of `make flat-timing` | as above |
| hand-off views read back | `make handoff-check` | both levels pass (chip-g2); a renamed LEF pin and a dropped SPEF net rejected |
| no signal wiring above TopMetal1 outside the bond pads | `make top-layer-check` | passes (chip-g2); a DEF with one TopMetal2 wire rejected |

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the own checks below (outside CI) |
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
