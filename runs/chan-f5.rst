chan-f5: the partition closed against a clock pin budget
========================================================

Run chan-f4's flow from synthesis in run chip-g2's build folder (``make
chan-gds``, 8 threads a stage), with one change to the partition's SDC,
then ``signoff run signoff/fce_chan.toml --record`` and ``signoff run
signoff/fce_chan.toml --release``.

Cause. The top brings ``clk_core`` and ``clk_d4`` to the partition on
separate branches. Once extracted, run chip-f8's north partitions had
their ``clk_core`` pins 0.14 ns behind their ``clk_d4`` pins, and the
records that ``clk_d4`` registers hand to ``clk_core`` registers inside
the partition had +0.014 ns of hold at the fast corner alone. Flat timing
read -0.116 ns there (-0.111 ns in the rebuild of run chip-f9).

Fix. The partition is now closed against a stated pin-to-pin skew budget
of 0.15 ns between its ``clk_core`` and ``clk_d4`` ports: its func SDC adds
the budget to the uncertainty of both crossings (0.35 ns setup, 0.20 ns
hold), and the flow's hold repair gives those paths the extra margin. The
top must match the two pins within the budget once extracted (run
chip-g2: 0.065 ns slow, 0.053 ns fast at the north pair after repair).

Sign-off (``--record``)::

    SIGNOFF PASS fce_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, with the partition's fault (a pool response budget cut
to 3.0 ns, which the SDC check must fail)::

    PASS  faults       1 of 1 items passed, 102 s
    SIGNOFF PASS fce_chan: 31 passed; not applicable: frozen, rebuilt, ...

Worst slack by mode and corner (ns), sign-off:

=====  ======  ===========  ==========  ==========  ==========
mode   corner  setup f4     setup f5    hold f4     hold f5
=====  ======  ===========  ==========  ==========  ==========
func   slow    +0.488       +0.544      +0.241      +0.217
func   typ     +2.088       +2.111      +0.087      +0.075
func   fast    +2.290       +2.303      +0.014      +0.006
shift  slow    +7.954       +7.746      +0.242      +0.217
shift  typ     +8.301       +8.170      +0.087      +0.075
shift  fast    +8.500       +8.414      +0.014      +0.006
=====  ======  ===========  ==========  ==========  ==========

The worst fast-corner hold is now the write data of ``u_bank0`` from
``u_lookup``'s slot 0 (clk_core to clk_core, +0.006 ns); the crossing
carries the budget on top of its own slack. DRC
0, LVS clean, static IR drop 0.054% (0.646 mV), 22,203 placed cells,
power 8.87 mW.
