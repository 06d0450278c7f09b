Release 1.1
===========

Release 1.1 of Dezful-FCE is the design and flow of commit ed30984, built
as runs chan-f11 and chip-h2 (8 threads a stage) by ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8`` in a clean checkout, with the
records and documents of the commit that lands this file. It closes the
one target that release 1.0 missed, the skew within a clock domain in
the top (``runs/closure-3-clock.rst``); release 1.0 stays buildable from
commit a73d528, whose record is ``runs/release-1.0.rst``.

What was run
------------

- A clean clone of commit d402045 with an empty build folder on a new
  machine: ``make chan-gds chan-abstract`` (the partition from synthesis,
  17 minutes to the views), ``make signoff-chan SIGNOFF_FLAGS=--record``
  and ``make chip-place`` beside it, then ``make chip-grt`` of that
  commit's clock step (a probe: its tree equals the one below).
- The clock step of commit ed30984 tried on a copy of that placement
  and judged at global route (the own clock check on the top's netlist
  with the global router's parasitics and the partition's final netlist
  and SPEF): the top's clk_core skew 0.708 ns slow in func and shift,
  0.373 ns fast, the clk_d2 crossings at most 0.118 ns, the island 0.003
  ns. The same probe on commit d402045's tree read the same figures.
- The clone brought forward to commit ed30984 and ``make signoff
  SIGNOFF_FLAGS=--record NUM_CORES=8`` as one command: every stage of the
  partition up to date (the same content), its sign-off again, the top
  from the clock tree to the finished GDS (run chip-h2; 28 minutes for
  detailed routing with three rounds of the repair after it), the top's
  sign-off, then the own checks (``make flat-timing``, ``make
  flat-negative``, ``make scan-shift``, ``make four-state``, ``make
  check-floorplan``).
- Beside it on the same build: ``signoff run signoff/fce_chan.toml
  --release`` and ``signoff run signoff/fce_chip.toml --release`` (each
  with its own output folder), flat timing into a folder of its own as
  soon as the final netlists existed, the capture timing
  (``flow/tools/flat_run.py timing --modes capture``, the command that
  ``make flat-capture`` now runs), ``make final-reports``, ``make
  handoff``, ``make handoff-check``, ``make scan-description``, ``make
  top-layer-check``, ``make cells`` and ``make chip-picture``.
- CI (``.ci/run``) from a clean clone of commit d402045 (passed) and of
  the commit that lands this record.

Verdicts
--------

::

    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record   (--record)
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, levels           (--release)
    SIGNOFF OPEN fce_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record   (--record)
    SIGNOFF FAIL fce_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, rebuilt         (--release)
    make signoff rc 0

The partition's record run wrote every figure as it stood (runs chan-f8
and chan-f10 gave the same), so ``runs/signoff.csv`` did not change for
fce_chan. The top's record run wrote run chip-h2's figures. The top's
release run fails only on the open routing row ('tool:'), as any release
run must while that row stands; its record item (16 of 16) compared
against run chip-h2's figures, which the record run beside it had
written, and its DRC item took 3,700 s without the kit's extra rules
(sign-off leaves those out at a release of over 10,000 cells). The
record run's DRC item took 3,465 s,
most of it the density deck (2,985 s, one thread), and found no marker;
1,322 Pad.fR markers where a bond pad meets its I/O cell lie inside the
kit's pad cells, which sign-off does not count. Sign-off also reports a
figure clock_skew_ns of 3.497 ns for the top: it spans the generator's
island and the top's tree together, which the specification's skew
groups keep apart (*Dezful-FCE specification*, Clocks), and its clocks item,
which passes, sets no limit on it; the skew target is judged by the own
clock check above.

Figures
-------

=====================  =========================  =========================
figure                 fce_chan (chan-f11)        fce_chip (chip-h2)
=====================  =========================  =========================
setup func s/t/f (ns)  +0.476 / +2.111 / +2.304   +0.107 / +0.549 / +0.788
hold func s/t/f (ns)   +0.216 / +0.075 / +0.007   +0.448 / +0.260 / +0.132
setup shift s/t/f      +7.753 / +8.174 / +8.415   +2.530 / +4.419 / +5.438
hold shift s/t/f       +0.216 / +0.075 / +0.007   +0.310 / +0.179 / +0.095
DRC markers            0                          0
LVS                    10 of 10 items             25 of 25 items
IR drop                0.054% (0.64 mV)           0.28% (3.32 mV)
power                  8.87 mW                    64.4 mW
placed cells           22,225                     15,767 (104,667 chip)
=====================  =========================  =========================

Every slack above is sign-off's setup_slack_MODE_CORNER or
hold_slack_MODE_CORNER figure, over all endpoints: registers, inputs and
outputs alike. Release 1.0's record gave the partition's typical and
fast setup and its shift setup over register and input endpoints only
(+2.138, +2.529 and +9.191 ns); over all endpoints, as here, the same
layout reads +2.111, +2.304 and +7.753 ns, set by the output ports
(u_port's req_data registers into req_data).

Clock figures of the own check, before and after (flat timing, ns; the
crossing skew is the capturing register's clock arrival minus the
launching one's)::

    group, instance             chip-g7 (1.0)   chip-h1         chip-h2 (1.1)   limit
    top clk_core, func slow     0.943           0.584           0.664           0.8
    top clk_core, func fast     0.473           0.283           0.325           0.8
    top clk_core, shift slow    0.943           0.828           0.664           0.8
    top clk_core, shift fast    0.473           0.442           0.325           0.8
    generator's island, slow    3.280           0.005           0.003           0.8
    generator's island, fast    1.434           0.004           0.003           0.8
    island paths to other trees 33 pairs        0               0               none
    top clk_d2, slow / fast     0.324 / -       0.431 / 0.190   0.441 / 0.197   0.8
    u_chan0..3 clk_core, func   0.22            0.223           0.223           0.8
    u_chan0..3 clk_core, shift  0.34            -               0.296-0.315     0.8
    u_chan0..3 clk_d4           -               0.044           0.044           0.8
    crossing clk_core>clk_d2    +0.455          -0.485          -0.095 (fast -0.079)   0.5
    crossing clk_d2>clk_core    -0.438          +0.530          +0.125 (fast +0.078)   0.5
    crossing clk_d4>clk_core    up to 0.24      0.176-0.235     0.209-0.212 (fast 0.133)  0.5
    top clk_core insertion      4.633           4.589           4.393           6.0
    island insertion            4.530           1.244           1.284           6.0
    partitions' insertion       4.16-4.20       4.135-4.201     4.216-4.246 (shift 4.296)  6.0
    north pins, clk_core behind clk_d4  0.121   0.124           0.102 (south 0.099)  0.15

Flat timing, run chip-h2 (``make flat-timing``)::

    PASS func  slow setup top       worst    0.135 ns  violating     0  paths 4689
    PASS func  slow setup boundary  worst    0.048 ns  violating     0  paths 3285
    PASS func  fast hold  all       worst    0.010 ns  violating     0  paths 33641
    PASS func  slow top      skew          clk_core              0.664 ns  u_pool/first_result[1]$_DFF_P_/CLK to u_spill.write_word[61]$_DFF_P_/CLK
    PASS shift slow top      skew          clk_core              0.664 ns  u_pool/first_result[1]$_DFF_P_/CLK to u_spill.write_word[61]$_DFF_P_/CLK
    PASS func  slow top      crossing      clk_d2>clk_core       0.125 ns  122 pairs, 0.034 to 0.125 ns, worst u_spill.done_toggle[0]$_DFFE_PN0P_/CLK to u_spill.spill_lines[12]$_DFFE_PN0P_/CLK
    PASS func  slow generator island_paths  clk_core                  0 pairs  0 register pairs (0 out of the island, 0 into it); 11 island registers, 64 paths within
    8 passed, 0 failed

The repair after routing (``5_2_route.log`` of run chip-h2)::

    clk_d2 match: 270 pairs, clk_core's arrival minus clk_d2's -0.065 to 0.130 ns (extracted).
    clk_d2 match: 0 delay cells in, 0 out, clk_core's arrival minus clk_d2's -0.065 to 0.130 ns.
    ECO 5_2_route_eco_out3 func slow: worst slack max 0.102, worst slack min 0.419
    ECO 5_2_route_eco_out3 func fast: worst slack max 0.798, worst slack min 0.066
    ECO 5_2_route_eco_out3 shift slow: worst slack max 2.507, worst slack min 0.254
    ECO 5_2_route_eco_out3 shift fast: worst slack max 5.508, worst slack min 0.052

Final reports (``make final-reports``, one corner a session, on the
flow's nominal SPEF)::

    PASS fce_chip func slow  ports fail_west setup  10.349  input delay 12.000 ns against fmt_clk_w
    PASS fce_chip func fast  ports fail_east hold    3.810  input delay 2.000 ns against fmt_clk_e
    PASS fce_chip func slow  ports spill     setup   0.135  output delay 5.700 ns against spill_clk
    PASS fce_chip func slow  slack all       recovery 2.861 u_rstgen.u_core_reset.rst_sync_n
    PASS fce_chan func slow  ports fail      setup   7.710  input delay 20.000 ns against clk_d4
    fce_chip: 6 sessions complete, 0 failed

Unlike release 1.0's, the final reports now pass in full: their
per-instance clock figures are the flat timing's, which meet.

The own checks
--------------

``make signoff`` ran them after the two sign-offs and ended with exit 0:

- flat timing (``make flat-timing``): 8 of 8 sessions pass, func and
  shift at the slow and fast corners; every skew group, crossing and
  insertion per instance within its limit, setup and hold met in every
  region (figures above).
- flat timing's spoiled cases (``make flat-negative``): 5 of 5 fail as
  they must (a slow partition, a black-box partition, a late leaf, a
  register joined to the island, a SPEF with nets taken out).
- scan shift through every chain, both levels (``make scan-shift``):
  pass, six chains of the chip and one of the partition; the spoiled
  netlists fail in both the trace and the shift.
- four-state reset simulation (``make four-state``): pass, the spill
  outputs zero 16 cycles into the power-up reset; the uncleared dividers
  rejected.
- floorplan and scan targets (``make check-floorplan``): 18 of 18 on the
  partition and 54 of 54 on the top; the spoiled scan cases, a flipped
  bank and swapped fail pads rejected.

Beside it: capture timing passes at both corners (setup +2.750 ns slow,
hold +0.010 ns fast, inside the partitions); ``make final-reports``
passes on both levels; ``make handoff`` and ``make handoff-check`` pass
(every view present, pins and SPEF nets matching, a renamed LEF pin and a
dropped SPEF net rejected); ``make scan-description`` describes six chains
with every link found; ``make top-layer-check`` passes and rejects a DEF
with one TopMetal2 wire; ``make cells`` and ``make chip-picture`` ran.

What changed from release 1.0
-----------------------------

- RTL (commit 56d151f): the clock generator synchronizes ``rst_n`` for
  its dividers itself, and the spill outputs' clear is formed in the
  reset generator on the top's clk_core tree. The partition's
  sources did not change, and every figure of its sign-off record is
  unchanged.
- The top's clock step, split by purpose into ``flow/fce_chip/cts/``:
  the island on two buf_16 twins of the trunk's last buffer with its own
  logic fenced beside it, lockup latches where the scan chain joins the
  island, the balance of the top's clk_core tree (the gated tree one
  repeater up, its folds out, repeaters on long tree wires, gates' first
  buffers beside their gates, late gates onto earlier leaves, the
  register tree to a floor, SRAM pins onto leaves of like arrival), and
  the clk_d2 tree matched to its partners, again on the extracted
  parasitics after routing.
- The own clock check measures each skew group per instance and fails
  when a timed path joins the island to another tree
  (``runs/chip-g7-island.rst``: 33 pairs on release 1.0's netlist).
- The reset sequence as it became is in the specification (*Dezful-FCE
  interface*, Resets) and the integration notes (Power-up and reset).

Open at the release
-------------------

- ``fce_chip:routing`` in ``signoff/pending``: a 'tool:' row; sign-off
  counts the bond pads' own TopMetal2 shapes at the 86 signal pads, with
  the own check ``make top-layer-check`` standing in (no signal wire or
  via above TopMetal1; it rejects a DEF with one TopMetal2 wire). Tried
  again in run chip-h2 with sign-off 1.6d: the same 86 nets.
- A listed miss: clk_gen_tb's bypass hand-back check in ``make units``
  fails once in each of its 11 runs (README, Own checks).

Weaknesses and unchecked items
------------------------------

- The partition's SRAM write-data hold is +0.007 ns at the fast corner
  (sign-off) and +0.010 ns inside the partitions in flat timing: met,
  with almost no margin.
- The top's shift setup reads less than in release 1.0 (+2.530 ns slow
  at sign-off, +2.750 ns in flat timing, against +4.580 ns at sign-off of
  run chip-g7). Its worst
  path starts at the ``rst_n`` pin and ends at the D pin of
  u_rstgen.u_core_sync.stage1, a synchronizer's first stage, which the
  asynchronous ``rst_n`` need not meet in silicon; it is met, and why it
  fell was not examined.
- The mutant ``u_core_mux.select`` inverted survives and is equivalent
  (both data inputs of that mux are one net).
- The hand-off SPEFs are sign-off's RC scaling of one nominal extraction;
  no independent corner extraction exists for this kit.
- The supply ramp order of VDD and IOVDD is not examined.
- ``runs/release-1.0.rst`` names a target ``make flat-capture`` that did
  not exist at that commit; the capture timing there ran as
  ``flow/tools/flat_run.py timing --modes capture``. The target exists
  from this release.
- The partition's GDS was rebuilt in this checkout and not compared with
  release 1.0's byte for byte (that build was on a machine that is gone);
  its sign-off figures, which include the cell count, wire length and
  power, equal the record's.

![chip-h2](chip-h2.png)
