Release 1.0
===========

Release 1.0 of Dezful-FCE is the design and flow of commit a73d528 (the
flow of commit e093e90), built as runs chan-f8 and chip-g7 (8 threads a
stage), with the records and documents of that commit. ``make signoff``
from a clean checkout of a73d528 with an empty build folder (runs chan-f9
and chip-g9, ``runs/chip-g9.rst``) rebuilt both levels byte for byte and
left every recorded figure as it was. The release replaces the record of
the first release try (runs chan-f5 and chip-g2, commit 4520cb4), whose
top missed setup and clock slew.

What was run
------------

- ``make chan-gds chan-abstract`` in a new checkout with an empty build
  folder, then ``signoff run signoff/fce_chan.toml --record`` and
  ``--release`` (run chan-f8).
- ``make chip-signoff-gds`` for the top on that partition: synthesis to
  global route once, and the stages from detailed routing four times as
  the repair after routing changed (run chip-g7, fourth try), then
  ``signoff run signoff/fce_chip.toml --record`` and, beside it,
  ``--release``, on the partition's GDS signed off above.
- The own checks on those results, by make: ``make flat-timing``,
  ``make flat-negative``, ``make scan-shift``, ``make four-state``,
  ``make check-floorplan`` (on the shared placement, run by hand with the
  same target), ``make final-reports``, ``make flat-capture``, ``make
  handoff`` with ``make handoff-check`` (the partition's views written
  before the top's last route, from the same partition), ``make
  top-layer-check``, ``make chip-picture`` and ``make cells``.
- CI (``.ci/run``) from a clean clone of commit a73d528.
- ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a clean checkout
  of commit a73d528 with an empty build folder (runs chan-f9 and chip-g9),
  and beside it ``signoff run signoff/fce_chan.toml --release`` on that
  build's partition.

Verdicts
--------

Runs chan-f8 and chip-g7, and ``make signoff`` from a clean checkout
(runs chan-f9 and chip-g9), give the same lines; the partition's
``--release`` run passes on both builds.

::

    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record   (--record)
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, levels           (--release)
    SIGNOFF OPEN fce_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record   (--record)
    SIGNOFF FAIL fce_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, rebuilt         (--release)

The top's two runs ran side by side; each spent 8,137 to 8,179 s in its
DRC item (0 markers). The release run fails only on the open routing
row ('tool:'), as any release run must while that row stands; its record
item compared against the record as it was before the ``--record`` run
beside it wrote run chip-g7's figures.

Figures
-------

=====================  =========================  =========================
figure                 fce_chan (chan-f8)         fce_chip (chip-g7)
=====================  =========================  =========================
setup func s/t/f (ns)  +0.476 / +2.138 / +2.529   +0.026 / +0.513 / +0.773
hold func s/t/f (ns)   +0.216 / +0.075 / +0.007   +0.283 / +0.179 / +0.074
setup shift slow (ns)  +9.191                     +4.580
hold shift fast (ns)   +0.007                     +0.074
DRC markers            0                          0
LVS                    clean                      25 of 25
IR drop                0.054% (0.64 mV)           0.41% (4.91 mV)
power                  8.87 mW                    64.5 mW
placed cells           22,225                     15,694 (104,594 chip)
=====================  =========================  =========================

Excerpts of the final timing reports (``make final-reports``, run
chip-g7, one corner a session; the reports read the flow's nominal SPEF,
so they differ from sign-off's figures by a few tens of ps)::

    PASS fce_chip func slow  ports fail_west setup  10.348  input delay 12.000 ns against fmt_clk_w
    PASS fce_chip func fast  ports fail_west hold    3.878  input delay 2.000 ns against fmt_clk_w
    PASS fce_chip func slow  ports spill     setup   0.067  output delay 5.700 ns against spill_clk
    PASS fce_chip func slow  slack all       recovery 2.841 u_rstgen.u_core_reset.rst_sync_n
    PASS fce_chan func slow  ports fail      setup   7.710  input delay 20.000 ns against clk_d4
    PASS fce_chan func slow  ports ring_out  setup  17.819  output delay 31.000 ns against rclk

Their summary fails where flat timing fails: the top's clk_core skew
(0.943 ns slow) and the generator's (3.280 ns slow, 1.434 ns fast), both
in ``signoff/pending``. Flat timing meets setup and hold in every region
in func, shift and capture at both corners.

Open at the release
-------------------

Each stands in ``signoff/pending`` with its figure, cause and attempts:

- ``fce_chip:routing``: a 'tool:' row; sign-off counts the bond pads' own
  TopMetal2 shapes at the 86 signal pads, with the own check ``make
  top-layer-check`` standing in (no signal wire or via above TopMetal1).
- ``clock_skew`` (own): the top's clk_core skew 0.943 ns and the
  generator's 3.280 ns, against 0.8.

Not run or unchecked
--------------------

- The top's ``--release`` run was not repeated on the clean build of
  run chip-g9, whose layout is run chip-g7's byte for byte (the same DEF;
  ``strmcmp`` finds the finished GDS equal); its verdict is run chip-g7's
  above.
- On the clean build of run chip-g9, ``make final-reports`` (exit 2 on
  the same ten flat clock-skew lines), ``make handoff``, ``make
  handoff-check``, ``make scan-description`` and ``make top-layer-check``
  ran again after ``make signoff``; ``make flat-capture``, ``make
  chip-picture`` and ``make cells`` did not. Those ran on run chip-g7's
  databases, which that build equals.
- The hand-off SPEFs are sign-off's RC scaling of one nominal extraction;
  no independent corner extraction exists for this kit.
- The supply ramp order of VDD and IOVDD is not examined.
