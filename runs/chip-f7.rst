chip-f7: the partitions' clocks on like branches
===============================================

Run chip-f6's placement again from the clock step (``make
chip-signoff-gds``, 12 threads), with the partitions' clk_core and clk_d4
pins on one buf_16 a side from their muxes (``cts_post.tcl``), global
routing repairing again, and the repair after detailed routing going on
past congestion.

Clock step
----------

- The tree builder's leaf that drove all four partitions' clk_core pins
  went; each mux now drives one buf_16 a side, 15 um from it, and delay
  cells ahead of the clk_core buffers close the clk_d4 mux's later start::

    north partitions: clk_core 0.572 ns ahead of clk_d4 on the direct branches.
    clk_core_partitions_north: 1 delay cells, -0.148 ns ahead, was 0.572 ns.
    clk_d4_partitions_north: 1 delay cells, 0.018 ns ahead, was 0.148 ns.
    south partitions: clk_core 0.651 ns ahead of clk_d4 on the direct branches.
    clk_core_partitions_south: 1 delay cells, -0.063 ns ahead, was 0.651 ns.
    u_chan0: clk_d4 -0.041 ns ahead of clk_core at the pin, clk_core at 4.248 ns.
    u_chan1: clk_d4 0.063 ns ahead of clk_core at the pin, clk_core at 4.243 ns.

  (slow corner, placement estimate; run chip-f6: clk_core at 4.91 ns).
- rclk matched to the partitions' new clk_core pins with one delay cell
  (0.030 ns left); clk_d2 stays 0.836 ns behind the top's clk_core
  registers; the generator's registers at 4.919 ns against the top's
  4.787 ns.
- Hold repair ended within its margin with 1,055 buffers (+0.4% area).
  The scan inputs keep their two-corner reading at the clk_d4 chain heads
  (-0.576 to +0.306 ns after 9 to 11 delay cells each).

Global route, first attempt (failed)
------------------------------------

Global routing itself ended without overflow (290 s); repair_design
inserted 330 buffers in 217 nets (402 s). Setup repair started at
-1.539 ns (299 endpoints) and stood at -0.507 ns after 13 rounds, when the
incremental global route stopped::

    [ERROR GRT-0183] Net clk_d4_tree: heap underflow during 3D maze routing.

The tree builder's non-default rules now come off the 155 clock nets that
carry them before global routing (``grt.tcl``), and the run goes on from
global routing.

Global route, second attempt
----------------------------

- Non-default rules taken off 155 clock nets; global route without
  overflow in 264 s, 2,676,780 um.
- repair_design: 212 slew and 15 capacitance violations, 323 buffers in
  220 nets (103 s; run chip-f6's first attempt: 402 s and the same count).
- repair_timing at the global-route estimate, both corners::

    Found 52 endpoints with setup violations.   final WNS 0.000
    Found 137 endpoints with hold violations.   final WNS -0.393, TNS -0.432
                                                (u_pool/g_port[1].u_buffer.credit D)

  110 s in all, against the hour and more that hold repair took at this
  step in runs chip-f5 and chip-f6.
- Stage time 10 min 28 s.

Detailed route and the repair after it
--------------------------------------

- Detailed route: 0 violations after its iterations, 922 s (run chip-f6:
  1,559 s).
- Repair after detailed routing, in the router's session, on the flow's
  own extraction (both corners loaded; the flow's SDC lines leave hold
  into the divided clocks to sign-off)::

    ECO before repair: worst slack max -1.550, min -0.072, tns max -13.444
    ECO before repair: slew violations 62, capacitance violations 36
    ECO after repair and routing: worst slack max 0.035, min 0.027, tns max 0.000
    ECO after repair and routing: slew violations 40, capacitance violations 32

  Legalizing the repaired cells moved one cell 437 um; the incremental
  global and detailed routes ended (0 violations), and the antenna check
  found 0 net and 0 pin violations.
- The partitions' clock pins once extracted (slow, fast)::

    u_chan0 clk_core 4.243 1.644   clk_d4 4.518 1.568
    u_chan1 clk_core 4.101 1.528   clk_d4 4.306 1.476

  clk_d4 now 0.21 to 0.28 ns behind clk_core at the slow corner and 0.05
  to 0.08 ns ahead at the fast one (run chip-f6: 0.90 and 0.84 ns ahead),
  clk_core 0.84 ns earlier than in run chip-f6.

Flat timing (own check, ``make flat-timing``)
---------------------------------------------

Both final netlists and SPEFs, antenna diodes put back; worst slack by
region (ns)::

    func  slow setup  u_chan0..3 +0.618 .. +0.646   top -0.266   boundary -0.736
    func  fast hold   u_chan0/2 -0.119   u_chan1/3 -0.051   top -0.133   boundary -0.002
    func  slow hold   top -0.139 (3 paths), partitions and boundary met
    shift slow hold   u_chan0/2 -0.257   u_chan1/3 -0.091   top -0.332
    shift fast hold   u_chan0/2 -0.210   u_chan1/3 -0.142   top -0.486   boundary -0.002

Clock figures (func, slow unless stated)::

    PASS u_chan0  insertion_max clk_core 5.522 ns   clk_d4 5.668 ns
    PASS u_chan1  insertion_max clk_core 5.299 ns
    PASS top      insertion_max clk_core 4.876 ns   clk_d2 5.040 ns
    PASS u_chan0..3 crossing clk_d4>clk_core -0.340 .. -0.341 ns (fast: within 0.181 ns)
    FAIL top      skew clk_core 1.107 ns (fast 0.845), u_ring_head.pool_empty_seen to u_pool/rsp_valid[1]
    FAIL top      crossing clk_core>clk_d2 0.986 ns, clk_d2>clk_core -0.956 ns (fast: pass)
    FAIL generator skew clk_core 3.371 ns, div4_q to reset_age[0]

The partitions' crossings pass at both corners (run chip-f2: -0.41 to
-0.50 ns slow once corrected), and their insertion stays under 6.0 ns. The
generator's registers now sit at the top's latency while its two dividers
stay on the trunk's end, which the per-region skew counts as 3.37 ns.

Sign-off (``signoff run signoff/fce_chip.toml -j 10 --record``)
-------------------------------------------------------------

Items reported before landing (the drc item and those after it were still
running)::

    PASS lock design size placement structure antenna grid bench parasitics
         equiv corners crossings constrained exceptions sdc coverage rtl
         macros gatesim power ir mutants lvs
    FAIL clocks      19 of 20: only the pending row fails (the check passes:
                     the lockup latch's slew is gone); the row is removed
    OPEN electrical  17 pins over slew (worst u_pool/_12296_/Y 4.794 ns),
                     17 over capacitance (worst 743 fF), slow corner
    OPEN slack       setup/func/slow -0.302 ns (13 of 5078 endpoints)
                     output_setup/func/slow -0.340 ns (spill_data, 12 of 18)
                     hold/func -0.189 slow, -0.106 typ, -0.039 fast
                       (u_rstgen.u_core_sync.q to u_spill.line_active)
                     hold/shift -0.319 slow, -0.396 typ, -0.416 fast
                       (u_ring_head.ack to u_ring_head.u_ack_sync.stage1)
    OPEN routing     86 nets with TopMetal2 shapes at the pad ring;
                     minimum area 7,342 (Metal2), 1,701 (Metal3), 790 (Metal4);
                     5 Metal2 spacing at u_pool/_01107_

Against run chip-f2: func setup -3.568 to -0.302 ns, slew misses 130 to
17, capacitance 57 to 17, the clocks item passes, LVS passes.

The func hold miss is a clk_core to clk_d2 path: clk_d2 runs 0.84 ns
behind the top's clk_core registers, and the flow's SDC lines leave hold
into the divided clocks to sign-off because the two-corner session reads
it 1.5 ns short at the fast corner; at the slow corner that reading was
right, so the flow needs either clk_d2 brought to the top's latency or a
one-corner hold view of these paths.

The run ended after landing's first commit::

    SIGNOFF FAIL fce_chip (not signed off): 24 passed; failed: clocks, levels,
    record; open: routing, drc, slack, electrical
    OPEN  drc      3 of 9: M2.d 11707, M3.d 2462, M4.d 1162, M2.b 2, M5.b 2, M5.e 2
                   (6,557 s); the 1,322 Pad.fR markers at the bond pads are
                   not counted
    FAIL  levels   1 of 2: only its pending row fails (removed)
    FAIL  record   0 of 1: only its pending row fails (removed); 14 figures
                   written to runs/signoff.csv

The minimum-area counts equal those of a klayout probe on the finished
GDS (merged polygons under 0.144 um2), which reads 0 on each layer of run
chip-f3's GDS, routed once.
