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

Sign-off (``signoff run signoff/fce_chip.toml -j 6 --record``)::

CHIP_LINES

The electrical item failed only on its stale pending row, which is
removed; the clocks item's one pin is now a pending row.

Release run (``--release``)::

RELEASE_LINES

Own checks: flat timing (misses as in ``closure-10-flat.rst``), flat
capture, scan shift, scan description, four-state, floorplan and scan
targets, the top-layer check and the hand-off views' read-back; all but
the flat timing and capture pass, and every spoiled case is rejected.
Cells: 22,203 per partition and 15,389 in the top, 104,201 placed in the
chip.
