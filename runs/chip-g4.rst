chip-g4: make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` as one command, in a clean
checkout of commit be39a94 with an empty build folder, 8 threads a stage:
both levels from RTL to GDS, ``signoff run`` on each, then the own checks.
The partition is run chan-f7 (``runs/chan-f7.rst``, SIGNOFF PASS). The
top's clock step carried the generator's registers on the dividers' leaf
(as run chip-x2) and the partitions' rclk pins matched as shift sees them;
the top's balance was off.

Sign-off of the top::

    FAIL  electrical   13 of 19 items passed, 60 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_trunk_84739_twin/X 9 (at most 8)
    FAIL  clocks       17 of 19 items passed, 82 s
            fail slew/func/typ_1p20V_25C: 190.65 ps (at most 150), u_clkgen.reset_age[7]$_SDFF_PP0_/CLK; 4 of 2011 pins over
    PASS  drc          3 of 3 items passed, 3781 s
    SIGNOFF FAIL fce_chip (not signed off): 28 passed; failed: clocks, electrical; open: routing; not applicable: frozen, rebuilt, record

Both misses come from the generator's registers on the trunk's last
buffer, which the tree builder does not see: nine loads on it, and a slow
edge at the registers behind placement's repair buffer. Together with the
crossing that the same step opens (run chip-x2: ``spill_clear_q`` to the
spill unit 2.846 ns apart), they sent the generator's registers back to
the top's latency (commit ab702d0, run chip-g5).

=====  ======  ==========  ==========
mode   corner  setup       hold
=====  ======  ==========  ==========
func   slow    +0.015      +0.288
func   typ     +0.507      +0.179
func   fast    +0.771      +0.076
shift  slow    +4.067      +0.288
shift  typ     +5.041      +0.178
shift  fast    +5.653      +0.076
=====  ======  ==========  ==========

DRC 0 markers, LVS 25 of 25, static IR drop 0.39% (4.68 mV), 15,544
placed cells in the top; routing open on the bond pads' TopMetal2 shapes
(the 'tool:' row, tried again here: the same 86 nets).

The own checks that ``make signoff`` runs after the two sign-offs:

- flat timing: FAIL, 2 of 8 sessions passed. Setup met everywhere (func
  slow: top +0.056 ns, boundary +0.171 ns); fast hold -0.024 ns inside
  ``u_chan0`` and ``u_chan2`` in func and shift (``u_bank0``'s write
  data); the top's clk_core skew 0.943 ns; the crossing from
  ``spill_clear_q`` into the spill unit 2.956 ns; the generator with the
  top 3.426 ns. The ring paths that failed shift hold in run chip-g3 pass.
- flat timing's spoiled cases: 4 of 4 fail as they must.
- scan shift through every chain, both levels: pass; the spoiled netlists
  fail.
- four-state reset simulation: pass; uncleared dividers rejected.
- floorplan and scan targets: 18 of 18 (partition) and 54 of 54 (top);
  the spoiled cases rejected.

``make signoff`` therefore ended with exit 2.
