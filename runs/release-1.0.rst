Release 1.0
===========

Release 1.0 of Dezful-FCE is the flow at commit 4520cb4 built as runs
chan-f5 and chip-g2 (both levels from synthesis in an empty build folder,
8 threads a stage), with the records and documents of the commit that
adds this file. It is released with the top not signed off: the rows
named below stand open.

What was run
------------

- ``signoff run signoff/fce_chan.toml --record`` and ``--release``.
- ``signoff run signoff/fce_chip.toml --record`` and ``--release``, on the
  partition's GDS signed off above.
- ``signoff run signoff/fce_chip.toml --only electrical,clocks,slack,routing``
  with the pending list brought up to date.
- The own checks: ``make own-checks`` (flat timing and its spoiled cases,
  scan shift, four-state, floorplan and scan targets), ``make
  flat-capture``, ``make top-layer-check``, ``make scan-description``,
  ``make handoff`` and ``make handoff-check``, ``make final-reports``,
  ``make cells`` and ``make chip-picture``.
- CI (``.ci/run``) from a clean clone: passed.

Verdicts
--------

::

    SIGNOFF PASS fce_chan: 29 passed                        (--record)
    SIGNOFF PASS fce_chan: 31 passed (faults 1 of 1)        (--release)
    SIGNOFF FAIL fce_chip: 26 passed; failed: drc, clocks, electrical;
      open: routing, slack                                  (--record)
    SIGNOFF FAIL fce_chip: 26 passed; failed: routing, drc, slack, clocks,
      electrical, record (faults 2 of 2)                    (--release)
    SIGNOFF PARTIAL fce_chip: open routing, slack, clocks;
      electrical passes                                     (pending list current)

The top's DRC and electrical items fail in the full runs only on their
stale pending rows (no marker, no pin over); the rows are removed. The
release run's record item compared against run chip-f8's record, since
it ran beside the run that wrote the new one.

Figures
-------

=====================  =======================  =======================
figure                 fce_chan (chan-f5)       fce_chip (chip-g2)
=====================  =======================  =======================
setup func s/t/f (ns)  +0.544 / +2.111 / +2.303  -0.100 / +0.449 / +0.741
hold func s/t/f (ns)   +0.217 / +0.075 / +0.006  +0.261 / +0.184 / +0.127
setup shift slow (ns)  +7.746                   +4.631
hold shift fast (ns)   +0.006                   +0.127
DRC markers            0                        0
LVS                    clean                    25 of 25
IR drop                0.054% (0.65 mV)         0.42% (5.06 mV)
power                  8.87 mW                  65.0 mW
placed cells           22,203                   15,389 (104,201 chip)
=====================  =======================  =======================

Excerpts of the final timing reports (``make final-reports``, run
chip-g2, func, slow corner; the reports read the flow's nominal SPEF, so
they differ from sign-off's figures by a few tens of ps)::

    PASS fce_chip ports fail_west setup  10.704  input delay 12.000 ns against fmt_clk_w
    PASS fce_chip ports fail_west hold    5.855  input delay 2.000 ns against fmt_clk_w
    FAIL fce_chip ports spill     setup  -0.046  output delay 5.700 ns against spill_clk
    PASS fce_chip ports ring_in   setup  22.129  input delay 20.000 ns against rclk
    PASS fce_chan ports fail      setup   7.711  input delay 20.000 ns against clk_d4
    PASS fce_chan ports ring_out  setup  17.820  output delay 31.000 ns against rclk

Insertion, skew and crossing skew per partition instance are in
``closure-10-flat.rst``.

Open at the release
-------------------

Each stands in ``signoff/pending`` with its figure, cause and attempts:

- ``fce_chip:slack``: setup -0.084 ns into the generator's dividers and
  -0.100 ns at the ``spill_data[8]`` output (slow).
- ``fce_chip:clocks``: 939 ps of clock slew at ``u_pool/rsp_valid[3]``
  (typical).
- ``fce_chip:routing``: a 'tool:' row; the bond pads' own TopMetal2 shapes,
  with the own check ``make top-layer-check`` standing in.
- ``clock_skew`` and ``flat_timing`` (own): the top's clk_core skew 1.306
  ns and the generator's 3.102 ns; -0.007 ns of flat fast hold at an SRAM
  input inside u_chan0 and u_chan2, and -0.046 ns of flat setup at the
  spill output.

Not run or unchecked
--------------------

- ``make signoff`` as one command from a clean checkout with an empty
  build folder was not run for this release. The build of runs chan-f5
  and chip-g2 started from an empty folder and used the same make targets
  (``make chip-final``, ``make chan-gds``, ``make chip-signoff-gds``), but
  the detailed route of the top ran twice (its second round changed in
  between), so the figures above come from the second run of that stage.
- The hand-off SPEFs are sign-off's RC scaling of one nominal extraction;
  no independent corner extraction exists for this kit.
- The supply ramp order of VDD and IOVDD is not examined.
