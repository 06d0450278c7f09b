chip-g7: the repair after routing on the extracted parasitics in every round
============================================================================

The top of commit baccdf5 and its revisions, on run chan-f8's partition,
each try from the same global route (``make chip-signoff-gds``, 8 threads
a stage).

Cause. In run chip-g5 the second round of the repair after routing judged
every net by the placement estimate: ``insert_buffer`` stopped on
``EST-0104`` (inconsistent parasitics state), and the flow caught it with
``estimate_parasitics -placement``, which replaces the extracted
parasitics of every net. The second round read +0.187 ns where its
extraction then read -0.337 ns (u_pool/u_bank0's ``A_DIN[26]``), and
sign-off -0.188 ns. The resizer keeps a set of nets changed since its last
estimate; with parasitics read from a SPEF it leaves its database
callbacks on after a repair, so the legalization, detailed route and
antenna repair of a round fill that set, and any resizer command of the
next round stops on it.

Fix tried. A placement estimate of every net empties the set and makes
the placement estimate the source for the nets that a repair changes;
the last extraction, read again per corner, then replaces it on every
routed net. A probe on run chan-f8's final database read the same worst
slack after the estimate and the SPEF as from the SPEF alone (+0.4235 /
+0.0014 ns with the nominal SPEF at both corners), and repair_design and
repair_timing left it unchanged; a second probe, with a repair, a
legalization and an incremental global route, ran through.

On the top, the first round's repair then ended at -0.142 ns (before it:
-2.129 ns), and the session stopped on signal 11 right after
``detailed_placement`` in all three tries::

    ECO first round, after repair, with placement estimates for changed nets:
    worst slack max -0.142
    worst slack min -0.029
    ...
    legalized HPWL        2030344.2 u
    Signal 11 received
    Command terminated by signal 11

======  ===================================================  ==========
try     where the placement estimate was made                result
======  ===================================================  ==========
1       at each extraction, before the SPEFs are read         signal 11
2       as 1, and again ahead of legalization                 signal 11
3       after the incremental route's start, then the SPEFs   signal 11
        read again; again ahead of legalization
======  ===================================================  ==========

What differs from run chip-g5's first round, which passed the same
legalization: with no parasitics on the changed nets (chip-g5) setup
repair only resized (171 cells); with the changed nets estimated it
removed 4 buffers, inserted 34 and resized 77, and the legalization moved
189 cells where chip-g5's moved 233. A buffer removed while the
incremental global route is open is the one edit of its kind. Try 4 keeps
try 3 and bars buffer removal in that repair (``repair_timing
-skip_buffer_removal``).

Try 4: no buffer removed
------------------------

With setup repair barred from removing buffers (commit e093e90), the
session passed the first round's legalization and incremental route, and
the rounds ran on the extracted parasitics: the second and third rounds
started from the figures their extraction read (``before repair``), where
run chip-g5's second round had started from its estimate::

    ECO second round, before repair, on the extracted parasitics:
    worst slack max -0.311
    ECO 5_2_route_eco_out2 func slow: worst slack max -0.009, worst slack min 0.268
    ECO third round, before repair, on the extracted parasitics:
    worst slack max -0.009
    ECO 5_2_route_eco_out3 func slow: worst slack max 0.021, worst slack min 0.269
    Hold below 0.050 ns by mode and corner after 5_2_route_eco_out3: 0 pins

The flow's figures after each round's extraction (ns, worst setup /
worst hold)::

    round   func slow        func fast       shift slow       shift fast
    1       -0.311 / +0.268  +0.788 / +0.049  +4.577 / -0.549  +5.902 / -0.166
    2       -0.009 / +0.268  +0.785 / +0.049  +4.575 / +0.268  +5.901 / +0.048
    3       +0.021 / +0.269  +0.785 / +0.050  +4.575 / +0.269  +5.901 / +0.050

against run chip-g5's last extraction: func slow -0.337 / +0.328, shift
fast hold +0.082.

Flat timing of try 4 (``make flat-timing``): every region meets setup and
hold in both modes at both corners: func slow setup top +0.067 ns,
boundary +0.147 ns, partitions +0.446 ns; fast hold partitions +0.010 ns,
top +0.077 ns, boundary +0.113 ns. The clock figures are those of the
same tree: the top's clk_core skew 0.943 ns (slow), the generator's
3.280 ns; the partitions' skew 0.223 ns, the top's clk_core to clk_d2
crossing +0.455 ns and clk_d2 to clk_core -0.438 ns (limit 0.5), the
north partitions' clk_core pin 0.121 ns behind their clk_d4 pin (slow,
budget 0.15).

Sign-off of try 4 (``signoff run signoff/fce_chip.toml --record``, and
``--release`` beside it)::

    PASS  electrical   19 of 19 items passed, 145 s
    PASS  slack        39 of 39 items passed, 148 s
    PASS  clocks       19 of 19 items passed, 203 s
    OPEN  routing      5 of 6 items passed, 451 s
            fail top_layer: 86 nets above TopMetal1: clk_core on TopMetal2 at 105.000 367.000 um, ...
    PASS  ir           2 of 2 items passed, 1062 s
    PASS  lvs          25 of 25 items passed, 1722 s

Worst slack (ns), from its timing reports:

=====  ======  ==========  ==========
mode   corner  setup       hold
=====  ======  ==========  ==========
func   slow    +0.026      +0.283
func   typ     +0.513      +0.179
func   fast    +0.773      +0.074
shift  slow    +4.580      +0.283
shift  typ     +5.347      +0.179
shift  fast    +5.848      +0.074
=====  ======  ==========  ==========

Static IR drop 0.41% (4.91 mV on VDD), DRC 0 markers (8,137 s, most of
it in the density deck), power 64.5 mW, 15,580 placed cells by sign-off's
count::

    PASS  drc          3 of 3 items passed, 8137 s
    SIGNOFF OPEN fce_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, record
    SIGNOFF FAIL fce_chip (not signed off): 31 passed; failed: routing; not applicable: frozen, rebuilt   (--release)

=====================================  ==========  ==========
figure                                 chip-g5     chip-g7
=====================================  ==========  ==========
sign-off func setup, slow              -0.188      +0.026
sign-off func setup, fast              +0.776      +0.773
sign-off hold, fast                    +0.140      +0.074
flow's last func setup, slow           -0.337      +0.021
flat func slow setup, top              +0.078      +0.067
flat fast hold, partitions             +0.010      +0.010
placed cells, top (make cells)         15,680      15,694
=====================================  ==========  ==========
