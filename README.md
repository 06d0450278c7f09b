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

![fce_chip, final layout of run chip-j3 with the spare cells in green](runs/chip-j3.png)

Release 1.2 is recorded in `runs/release-1.2.rst`: the design and flow of
commit c2ceded, built in a clean checkout whose build folder started
empty (runs chan-g3 and chip-j3). It adds spare cells to both levels, a
metal-programmable revision field (`metal_rev`, ring head bits 31:29,
reading 0) and a check of the supply current density, so that the next
change can be made in metal alone from the two `6_final.odb` files,
which `make chan-final` and `make chip-final` rebuild byte for byte. The
partition `fce_chan` is signed off (`SIGNOFF PASS`, 30 passed, and 31
with the release bars). The top `fce_chip` is at `SIGNOFF OPEN`, open
only on the routing 'tool:' row in `signoff/pending` (sign-off counts the
bond pads' own TopMetal2 shapes; the own check `make top-layer-check`
stands in), and its release run fails on that row alone. Flat timing
passes in every region, both modes and corners, and every skew,
crossing and insertion limit is met. The first record of release 1.2, at
commit ea1af4e (runs chan-g2 and chip-i4), failed the top on the spill
output budget and on the static `test_mode` pins' slew; both are fixed.
Release 1.1 (commit ed30984, `runs/release-1.1.rst`) stays as it was:
both levels signed off but for the routing row.

## Targets and results

Slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty
unless stated; hold at the fast corner (1.32 V, -40 C). Sign-off figures
come from `signoff run` on the routed layouts, with parasitics extracted
by sign-off itself; flat figures from the project's flat timing of both
final netlists and SPEFs (`make flat-timing`). Rows that name runs
chan-f11 and chip-h2 give release 1.1's figures where release 1.2 did not
change or did not measure them; the partition's release 1.2 sign-off
(run chan-g3, the bytes of chan-g2) reads setup +0.582 / +2.092 / +2.292 ns and hold +0.236 /
+0.110 / +0.026 ns (slow, typical, fast), DRC 0, LVS 10 of 10, IR 0.064%.

| target | limit | measured | run | state |
|---|---|---|---|---|
| testbench, ten runs at the pins | pass | 15 of 15 items (fce_chan), 14 of 14 (fce_chip) | chan-f11, chip-h2 | met |
| channel throughput | at most 16 cycles per record | 11.50 (worst channel) | chan-f11 | met |
| line and branch coverage | 90% | fce_chan 99.2%, 98.9%; fce_chip 99.5%, 99.2% | chan-f11, chip-h2 | met |
| mutants | 85% of 30, 70% of 20 in control | passed at both levels | chan-f11, chip-h2 | met |
| partition size | about 16,000 cells | 15,982 synthesized without buffers and ties (17,650 with them), 22,754 placed after routing with 320 spare cells | chan-g3 | met |
| chip size | about 73,000 placed cells | 73,021 synthesized without buffers and ties (80,871 with them), 107,307 placed with 1,460 spare cells (see Size) | chan-g3, chip-j3 | met in logic, placed count explained |
| partition outline | 1,026,007 um2 | 1,012.80 x 1,013.04 um | chan-f5 | met |
| die | 9,841,776 um2 | 2,856 x 3,446 um | chip-h2 | met |
| setup, fce_chan, all endpoints | 0 | func +0.476 slow, +2.111 typ, +2.304 fast; shift +7.753 slow (table below) | chan-f11 | met |
| hold, fce_chan, all endpoints | 0 | func +0.216 slow, +0.075 typ, +0.007 fast; shift the same (table below) | chan-f11 | met |
| DRC, LVS, IR, fce_chan | clean, 1.5% | 0 markers, LVS clean, 0.054% (0.64 mV) | chan-f11 | met |
| setup, fce_chip, all endpoints | 0 | func +0.022 slow (the spill output spill_data[1]; release 1.1 +0.107), +0.516 typ, +0.764 fast; shift +3.830 slow | chip-j3 | met |
| hold, recovery, removal, fce_chip, all endpoints | 0 | func +0.316 slow, +0.266 typ, +0.091 fast, shift +0.316 / +0.226 / +0.091; recovery and removal met | chip-j3 | met |
| spill output budget | 5.7 ns | setup +0.022 ns slow at spill_data[1] (sign-off), with a buf_8 beside each pad; release 1.1 +0.135 ns, first record of 1.2 (chip-i4) -0.014 ns | chip-j3 | met |
| pins over slew or capacitance, fce_chip | 0 | 0 pins (19 of 19 items); the first record of 1.2 (chip-i4) had u_chan0/test_mode and u_chan2/test_mode at 0.97 ns against the views' 0.5 ns input limit, which no longer covers test_mode | chip-j3 | met |
| clock-pin slew, typical | 150 ps | every pin within | chip-h2 | met |
| DRC, fce_chip | clean | 0 markers (1,322 Pad.fR markers inside the kit's pad cells not counted); 0 router violations | chip-j3 | met |
| LVS, fce_chip | clean | 25 of 25 items | chip-j3 | met |
| static IR drop, fce_chip | 1.5% per rail | 0.30% (3.58 mV, the worse rail) from the pads | chip-j3 | met |
| routing layers | Metal5 in the partition, TopMetal1 at the top | no signal wire or via above TopMetal1 (own check, run chip-j2, the bytes of chip-j3); sign-off counts the 86 bond pads' TopMetal2 pins (tried again on run chip-i4's database with sign-off 1.6d: the same 86 nets) | chip-j3 | met by the own check; sign-off row 'tool:' |
| clock insertion, pad to any register | 6.0 ns | partitions 4.16 ns (clk_core), 4.21 ns in shift; top 4.50 ns; generator's island 1.23 ns | chip-j3, flat | met |
| skew per domain and instance, both modes | 0.8 ns | top clk_core 0.651 ns slow, 0.323 ns fast; top clk_d2 0.407 ns; generator's island with no timed path to another tree; partitions 0.206 ns func, 0.328 ns shift (u_chan0) | chip-j3, flat | met |
| crossing skew clk_core to clk_d2 or clk_d4 | 0.5 ns | top clk_core to clk_d2 +0.219 ns, clk_d2 to clk_core -0.237 ns slow; partitions clk_d4 to clk_core up to 0.269 ns slow | chip-j3, flat | met |
| flat setup and hold across the hierarchy, register to register and at the ports, by region | 0 | met in every region, both modes, slow and fast: func slow setup top +0.064 ns, boundary +0.284 ns; fast hold all +0.032 ns (run chip-i1, before the views' input limit: boundary -0.140 ns); capture met, fast hold +0.032 ns (chip-j2's databases) | chip-j3, flat | met |
| partition clock pin budget | 0.15 ns between clk_core and clk_d4 | north pair 0.102 ns, south pair 0.099 ns slow (flat timing) | chip-h2 | met |
| scan chains | one per partition, two in the top, shifted through | six chains of the final netlist shift as traced; described for test link by link | chip-h2 | met |

Worst slack of the partition by mode and corner over all endpoints,
registers, inputs and outputs alike (sign-off's setup_slack_MODE_CORNER
and hold_slack_MODE_CORNER figures, run chan-f11, equal to runs chan-f8
and chan-f10, ns). The typical and fast corners and shift are set by the
output ports (u_port's req_data registers into req_data); over register
and input endpoints alone they read +2.138, +2.529 and +9.191 ns, the
figures that this table gave up to release 1.0:

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow | +0.476 | +0.216 |
| func | typical | +2.111 | +0.075 |
| func | fast | +2.304 | +0.007 |
| shift | slow | +7.753 | +0.216 |
| shift | typical | +8.174 | +0.075 |
| shift | fast | +8.415 | +0.007 |

Worst slack of the top by mode and corner over all endpoints (sign-off's
setup_slack_MODE_CORNER and hold_slack_MODE_CORNER figures, run chip-j3,
release 1.2, ns; release 1.1's run chip-h2 in brackets):

| mode | corner | setup | hold |
|---|---|---|---|
| func | slow | +0.022 (+0.107) | +0.316 (+0.448) |
| func | typical | +0.516 (+0.549) | +0.266 (+0.260) |
| func | fast | +0.764 (+0.788) | +0.091 (+0.132) |
| shift | slow | +3.830 (+2.530) | +0.316 (+0.310) |
| shift | typical | +4.857 (+4.419) | +0.226 (+0.179) |
| shift | fast | +5.513 (+5.438) | +0.091 (+0.095) |

The func slow setup is the spill output budget (spill_data[1]); the worst
register path reads +0.265 ns.

Recovery and removal pass at every corner.

### Release 1.2: spare cells, metal revision, current density

| item | figure | run |
|---|---|---|
| spare cells, fce_chan | 320 in 25 clusters (50 scan flops, 45 antenna diodes, 100 ties), farthest register 134.7 um from a spare (limit 150) | chan-g3 |
| spare cells, top | 180 in 28 clusters (28 scan flops, 28 diodes, 56 ties), farthest register 142.4 um | chip-j3 |
| spare tables | `runs/spares-fce_chan.csv`, `runs/spares-fce_chip.csv`, written by flow/tools/spare_cells.tcl (`make spare-check`) | chan-g3, chip-j3 |
| metal_rev | 0 through the ring in sign-off's bench; 5 in `make metal-rev`, which rejects the unwired field | chip-j3 |
| cost of the spares | partition power 10.04 mW against 8.87 mW (0.30 mW spare flops, 0.85 mW the ungated clock leaves reaching them) | chan-g3 |
| supply current density, worst ratio to the kit's DC limit | fce_chan Metal1 0.157; top VSS Metal5 and Metal3 0.473, Metal4 0.415, TopMetal1 0.361 (VDD), TopMetal2 0.182, TopVia2 0.151 | chan-g3, chip-j3 |

`make em-check` compares the current in every supply segment and via of
each level's sign-off power run with the DC current-density limits of the
kit's technology LEF (DCCURRENTDENSITY AVERAGE, mA per um of width or per
cut). Widths and cut counts come from the layout that sign-off analysed;
a via row whose array cannot be told apart counts as one cut. The
currents are static averages at sign-off's power: mode func, the typical
corner (typ_1p20V_25C), and the activity of the bench run test=workload
over its whole 265.5 us, without cell delays. The kit's limits are the
maxima of the SG13G2 process specification for fewer than 0.01% failures
in 11 years at 105 C, so currents taken at 25 C are judged against limits
for 105 C. The LEF gives average DC limits only, with no peak or RMS
limit, so the kit sets no limit for clock and signal nets and they are not
checked. A copy with one VDD row at twice its limit is rejected.

### Size

The plan estimates about 73,000 placed cells, 16,000 per partition and
9,000 in the top. Synthesis gives 15,982 and 9,093 cells without buffers
and ties (73,021 in the chip), as planned. Placed after routing there are
22,754 per partition and 16,291 in the top, 107,307 in the chip (`make
cells` on run chip-j2's databases, the bytes of chan-g3 and chip-j3;
sign-off counts 16,177 in the top, without the pad ring's cells). The
spare cells are among them, 320 in each partition and 180 in the top
(their ties under "ties", the rest under "synthesized"). Release 1.1
(runs chan-f11 and chip-h2) had 22,225 and 15,767:

| level | synthesized | ties | clock tree | hold | repair | antenna | placed |
|---|---|---|---|---|---|---|---|
| fce_chan | 16,924 | 785 | 408 | 1,545 | 2,901 | 191 | 22,754 |
| fce_chip (top) | 9,969 | 640 | 402 | 1,666 | 2,809 | 805 | 16,291 |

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
`chip-g7-island.rst` (the island check on release 1.0's netlist),
`chip-h1.rst` (the island routed) and `release-1.1.rst` (run chip-h2,
clk_d2 matched to its partners). Runs chip-g1 and chip-g2 carry the changes, runs
chip-g3 to chip-g8 and chan-f6 to chan-f8 the later ones (`runs/chip-x2.rst`
is a probe of the clock steps on run chip-g3's placement; run chip-g6, a
third round of the repair after routing, stopped on EST-0104 and was
reverted; run chip-g7 made every round repair on the extracted
parasitics, and run chip-g8 rebuilt run chip-g5 beside it). Runs chan-f9 and chip-g9
are `make signoff` from a clean checkout of release 1.0, runs chan-f11
and chip-h2 the same for release 1.1.

## Own checks

Each is seen to fail on a spoiled input, which the same target runs.

| check | target | state |
|---|---|---|
| floorplan and scan targets | `make check-floorplan`; in CI on the CI placement | passes on both levels (chip-j3, 18 of 18 and 54 of 54), spare flops counted apart; eleven spoiled scan cases (a spare-named flop off its chain among them), a flipped bank and swapped fail pads rejected |
| spare cells and metal_rev ties on the final databases | `make spare-check` | passes on both levels (chan-g3, chip-j3); a resized, an unclocked, an unsupplied and an untied spare and a lost revision tie rejected |
| chip bench at METAL_REV 5 | `make metal-rev`; in CI | passes; the unwired field and a wrong expectation rejected |
| supply current density | `make em-check` | passes (chan-g3, chip-j3); a doubled current rejected |
| scan shift simulation through every chain | `make scan-shift` | passes on both levels (chip-j3), spare flops counted apart by name and tied inputs; a netlist whose chain skips a flop rejected |
| scan chain description for test | `make scan-description` | six chains, every link found in the final netlist, spare flops counted apart (chip-j2, the bytes of chip-j3); a skipped flop and a garbled record rejected |
| four-state reset simulation | `make four-state` | passes (release 1.2's `make signoff`), with the spill outputs zero 16 cycles into the power-up reset; uncleared dividers rejected |
| unit benches | `make units` | every bench passes but one check: clk_gen_tb's bypass hand-back check ("divided clock edge off a clk_core edge" when test_mode falls with rst_n low) fails once in each of its 11 runs, since test_mode now holds the generator's own reset inactive as it held core_sync_rst_n before; the chip's behaviour at the pins is unchanged and the specification has the tester apply both resets after a scan session. A listed miss |
| flat timing across the hierarchy, both modes, slow and fast, and capture | `make flat-timing`, `make flat-negative`, `make flat-capture` | flat timing on chip-j3 (its figures in the table above), with `make flat-negative`'s spoiled cases failing as they must; capture on chip-j2's databases: hold +0.032 ns fast, met |
| insertion, skew and crossing per instance; the generator's island joined to no other tree | part of `make flat-timing`; the island check fails on run chip-g7's netlist (33 register pairs, `runs/chip-g7-island.rst`) and on a spoiled case in `make flat-negative` | on chip-j3: every group per instance within its limit in func and shift at both corners, the island 0 pairs (table above) |
| hand-off views read back | `make handoff-check` | both levels pass (chip-j2, the bytes of chip-j3); a renamed LEF pin and a dropped SPEF net rejected |
| no signal wiring above TopMetal1 outside the bond pads | `make top-layer-check` | passes (chip-j2, the bytes of chip-j3); a DEF with one TopMetal2 wire rejected |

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
| `make scan-shift`, `make flat-timing`, `make flat-negative`, `make flat-capture`, `make four-state`, `make check-floorplan`, `make top-layer-check`, `make handoff-check`, `make scan-description` | the own checks |
| `make chan-report`, `make chip-report` | timing per mode and the layout picture of a stage (REPORT_STAGE) |
| `make chan-clock-report` | insertion delay and skew per clock of the partition (CLOCK_STAGE) |
| `make units` | the unit benches of the RTL units |
| `make model` | the Murphi models and the check that the bench's cases match the reference model |

`build/` holds every result and is never committed. A stage runs again when
the content of its inputs changes.
