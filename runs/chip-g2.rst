chip-g2: both levels from synthesis with the closure changes
============================================================

Both levels from synthesis in a build folder of their own at the closure
branch's flow (8 threads a stage, ``make chip-final`` and ``make
chip-signoff-gds``), then ``signoff run`` with ``--record`` and with
``--release`` on each level, the own checks, the hand-off views and the
final reports. The repair after routing ran twice: in the first try its
second round repaired slew and capacitance alone and left shift hold at
-0.209 ns (``u_ring_head.capture_pending``); the stage ran again with the
second round repairing setup, hold and the per-mode hold report too.

What changed since run chip-f9 is in the closure records
(``closure-1-flow.rst`` to ``closure-10-flat.rst``): per-corner
extraction and per-mode hold in the repair after routing, input pad
buffers, reset fanout buffers raised to buf_4, the clock repair buffer of
a far register moved to it, the partition's clock pin budget (run
chan-f5), the partition's supply shapes past its outline blocked in its
abstract, the driver buffers on SRAM and pad outputs, and the stage
threads pinned at 8.

Stage times of the top (logs of the second try): synthesis to placement 2 min, clock step 8 min,
global route 6 min, detailed route with its repair 24 min (two rounds),
final report and GDS 1 min, seal ring and fill 2 min.

Repair after routing, last figures (sign-off's SDC, one corner a
session)::

    ECO 5_2_route_eco_out2 func slow: worst slack max -0.175, worst slack min 0.217
    ECO 5_2_route_eco_out2 func fast: worst slack max 0.759, worst slack min 0.085
    ECO 5_2_route_eco_out2 shift slow: worst slack max 4.625, worst slack min 0.094
    ECO 5_2_route_eco_out2 shift fast: worst slack max 5.996, worst slack min 0.085
    Patches at the end of the repair: 26521; signal nets on TopMetal2: 0

Sign-off (``signoff run signoff/fce_chip.toml -j 6 --record``), on the
partition's GDS signed off in run chan-f5::

    PASS  lvs          25 of 25 items passed, 648 s
    FAIL  drc          3 of 4: no marker; fails only on the stale pending row fce_chip:drc (3,842 s)
    FAIL  electrical   19 of 20: no pin over; fails only on the stale pending row fce_chip:electrical
    OPEN  slack        37 of 39: setup/func/slow -0.084 ns, u_clkgen.reset_age[6] to
                       u_clkgen.div4_q (3 of 5,078); output_setup/func/slow -0.100 ns, spill_data[8]
    FAIL  clocks       17 of 19: slew 938.65 ps at the typical corner at u_pool/rsp_valid[3]/CLK
    OPEN  routing      5 of 6: 86 nets above TopMetal1, at the bond pads
    PASS  ir           0.42% (5.06 mV)
    PASS  faults       2 of 2 items passed, 74 s
    SIGNOFF FAIL fce_chip (not signed off): 26 passed; failed: drc, clocks, electrical;
      open: routing, slack; not applicable: frozen, rebuilt, record

With the pending list brought up to date (drc and electrical rows
removed, a clocks row added, the routing row as a 'tool:' row), the items
that it touches were run again (``--only electrical,clocks,slack,routing``)::

    OPEN  slack        37 of 39 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  routing      5 of 6 items passed
    OPEN  clocks       17 of 19 items passed
    SIGNOFF PARTIAL fce_chip (not signed off): 1 passed; open: routing, slack, clocks

Release run (``--release``)::

    FAIL  record       13 of 16: excepted_endpoints 108 (recorded 144), hold_slack_ns
                       0.127 (recorded -0.200), setup_slack_ns -0.100 (recorded -0.394)
    PASS  faults       2 of 2 items passed, 86 s
    SIGNOFF FAIL fce_chip (not signed off): 26 passed; failed: routing, drc, slack,
      clocks, electrical, record; not applicable: frozen, rebuilt

The release run started beside the recording run, so it compared against
run chip-f8's record; at a release no pending row stands, so routing,
slack and clocks fail as well as the stale rows.

Own checks: flat timing (misses as in ``closure-10-flat.rst``), flat
capture, scan shift, scan description, four-state, floorplan and scan
targets, the top-layer check and the hand-off views' read-back; all but
the flat timing and capture pass, and every spoiled case is rejected.
Cells: 22,203 per partition and 15,389 in the top, 104,201 placed in the
chip.
