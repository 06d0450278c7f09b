chip-g9: make signoff from a clean checkout at release 1.0
==========================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` as one command, in a
clean checkout of commit a73d528 with an empty build folder, 8 threads a
stage: both levels from RTL to GDS, ``signoff run`` on each, then the own
checks. The partition of this build is run chan-f9, the top run chip-g9.
Started at 09:11; the partition's views at 10:13, the top's finished GDS
at 11:41, its sign-off at 13:36 (DRC 6,791 s, of which the density deck
5,843 s, one thread as sign-off runs it), the own checks after it.

The build repeats runs chan-f8 and chip-g7 exactly. The final DEF,
netlist and SDC of both levels are byte for byte those of the earlier
runs' build, ``strmcmp`` finds no difference between the two finished
GDS of the top (only the GDS headers' dates differ), the flat timing
tables (``flat_timing.tsv``, ``flat_timing_paths.tsv``,
``clock_instances.tsv``) are identical, and the ``--record`` runs
rewrote ``runs/signoff.csv`` without a change: every recorded figure
equals the record's.

Sign-off::

    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN fce_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record
    figures: synth_cells=10296 wire_length_um=2.2347e+06 power_mw=64.468 setup_slack_ns=0.025542 hold_slack_ns=0.073828

Beside it, on the same partition, ``signoff run signoff/fce_chan.toml
--release`` (its own output folder)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, levels

The top's ``--release`` run was not repeated on this build: its layout is
run chip-g7's, whose release run failed only on the routing row
(``runs/release-1.0.rst``).

Worst slack of the top by mode and corner (sign-off, ns): the same as
run chip-g7, setup +0.026 / +0.513 / +0.773 (func slow, typical, fast),
+4.580 / +5.347 / +5.848 (shift); hold +0.283 / +0.179 / +0.074 in both
modes. The routing item is open on the 86 bond pads' TopMetal2 shapes
(the 'tool:' row, tried again here with sign-off 1.6d: the same 86 nets).

The own checks that ``make signoff`` runs after the two sign-offs:

- flat timing: FAIL, 4 of 8 sessions passed, only on the open clock skew
  row: the top's clk_core skew 0.943 ns (slow, both modes) and the
  generator's 3.280 ns slow, 1.434 ns fast (with the top's registers
  3.383 and 1.595 ns). Setup and hold met in every region.
- flat timing's spoiled cases: 4 of 4 fail as they must.
- scan shift through every chain, both levels: pass; the spoiled
  netlists fail.
- four-state reset simulation: pass; uncleared dividers rejected.
- floorplan and scan targets: 18 of 18 (partition) and 54 of 54 (top);
  the spoiled cases rejected.

``make signoff`` therefore ended with exit 2, on the flat timing's two
skew rows, both in ``signoff/pending``.

After it, on the same build: ``make top-layer-check`` and ``make
scan-description`` pass; ``make final-reports`` ends with exit 2 on the
same ten flat clock lines as run chip-g7 (the top's clk_core skew 0.943
ns, the generator's 3.280 ns slow and 1.434 ns fast, with and without the
top's registers) and passes every port budget; ``make handoff`` and
``make handoff-check`` pass. ``make flat-capture``, ``make chip-picture``
and ``make cells`` were not run on this build.
