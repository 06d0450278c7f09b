chan-f7: the partition with its ring crossings' hold in the flow
================================================================

The partition of ``make signoff SIGNOFF_FLAGS=--record``, run in a clean
checkout of commit be39a94 with an empty build folder (8 threads a
stage). Against run chan-f5 one change: the flow keeps the hold check
between ``rclk`` and ``clk_core`` (sign-off's func mode still holds the
two asynchronous, without it). In shift and capture the three clock ports
carry ``clk_core``, and flat timing of run chip-g3 read -0.053 ns (fast,
shift) from ``u_ring.held`` into ``u_ring.cfg_drain`` inside ``u_chan0``;
with the check, the flow's hold repair gives those paths its margin. The
hold margin is 0.15 ns as in run chan-f5 (run chan-f6 tried 0.25 ns).

Sign-off::

    PASS  slack        42 of 42 items passed, 74 s
    SIGNOFF PASS fce_chan: 30 passed; not applicable: frozen, rebuilt, levels, record

=====  ======  ==========  ==========  ==========  ==========
mode   corner  setup f5    setup f7    hold f5     hold f7
=====  ======  ==========  ==========  ==========  ==========
func   slow    +0.544      +0.476      +0.217      +0.216
func   typ     +2.111      +2.111      +0.075      +0.075
func   fast    +2.303      +2.304      +0.006      +0.007
shift  slow    +7.746      +7.753      +0.217      +0.216
shift  typ     +8.170      +8.174      +0.075      +0.075
shift  fast    +8.414      +8.415      +0.006      +0.007
=====  ======  ==========  ==========  ==========  ==========

DRC 0, LVS clean, static IR drop 0.054% (0.643 mV), power 8.87 mW,
22,225 placed cells (run chan-f5: 22,203), of which 1,498 hold cells
(1,475). The worst fast hold is still ``u_bank0``'s write data (+0.007
ns): the partition alone keeps that little margin there.
