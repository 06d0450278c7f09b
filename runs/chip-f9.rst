chip-f9: repeaters on the top's clock branches, overloaded drivers buffered
==========================================================================

Run chip-f8's placement again from the clock step, in a build folder of
its own, with the flow's own make commands for the clock step (8
threads), global route, detailed route with its repair, final report
(12 threads) called directly, then ``signoff run signoff/fce_chip.toml
--only slack,electrical`` on its final database. No GDS and no full
sign-off yet.

What changed since run chip-f8, and why:

- Clock step (``cts_post.tcl``): the loads of a top branch more than
  300 um from its mux hang on buf_16 repeaters 300 um apart, up the
  channel and across. In run chip-f8, ``clk_d2_top`` drove its roots 1,500
  um away alone; once routed its wire carried 596 fF and 0.81 ns (fast),
  against the placement estimate, which had matched the branch, and put
  the top's clk_d2 registers behind clk_core's (func hold -0.200 ns).
- Repair after routing (``route_post.tcl``): the second round first gives
  each driver of a net over its slew or capacitance limit (no pad, macro
  or partition) a buf_16 beside it. In run chip-f8 these were the pool's
  rsp_data drivers to the south partitions (u_pool/_12425_/Y, a21oi_2,
  765 fF) and d4_rst_n (898 fF), which design repair left, judging them
  by its own estimate.

Clock step::

    clk_core: 2 repeaters to 2 loads 831 um away.
    clk_d2: 4 repeaters to 2 loads 1511 um away.
    clk_d4: 4 repeaters to 1 loads 1489 um away.
    rclk: 4 repeaters to 1 loads 1491 um away.
    clk_d2_top: 1 delay cells, -0.130 ns ahead, was 0.542 ns.
    Top's registers by full count: clk_core 4.792 ns, clk_d2 4.908 ns, rclk 3.943 ns.

Repair after routing::

    ECO before repair: worst slack max -1.150, slew violations 82, capacitance violations 41
    ECO after the first round and routing: slew violations 51, capacitance violations 32
    Overloaded drivers buffered: 15
    ECO after repair and routing: worst slack max 0.012, slew violations 37, capacitance violations 23
    Patches at the end of the repair: 26503; signal nets on TopMetal2: 0

Sign-off, slack and electrical only (``--only slack,electrical``)::

    OPEN  slack        34 of 39 (run chip-f8: 32 of 39)
          recovery/func/slow -0.281 ns (u_rstgen.u_core_reset.rst_sync_n to
            u_spill.g_port[0].line_count[8] RESET_B, 12 of 195; passed in run chip-f8)
          setup/func/slow -0.276 ns (u_pool/u_bank3.read_line[5] to u_bank0 A_BM[0],
            12 of 5,087; run chip-f8: -0.394 ns, 22)
          hold/shift -0.111 slow, -0.090 typ, -0.084 fast, u_ring_head.u_ack_sync.stage1 alone
          func hold and spill_data output setup pass at every corner
    OPEN  electrical   10 pins over slew and 6 over capacitance (slow; run chip-f8: 19 and 14),
          worst u_pad_test_mode.u_cell/p2c 2.935 ns, _0733_/A 3.611 ns (test_mode_in)

The run is better on every item it was judged by, except recovery into
the spill unit's port counters, which is new. Its DRC, LVS and the rest
are not run; its full sign-off is the next step.

Full sign-off
-------------

The flow at commit 1ac3b98 rebuilt both levels from an empty build folder
on a new machine (``make chip-signoff-gds``, 10 threads); every clock
step figure equals the one above, so the rebuild is run chip-f9. Then
``signoff run signoff/fce_chip.toml -j 6 --record`` as the baseline of
the closure runs, and the flat timing (``flow/tools/flat_run.py all``).
The partition was not signed off in this build folder, so LVS could not
take the partition's GDS as clean and the levels check failed (below);
run chan-f4 is the partition's sign-off.

::

    OPEN  electrical   9 of 19: 10 pins over slew (worst u_pad_test_mode.u_cell/p2c
                       2.935 ns, _0733_/A 3.611 ns on test_mode_in), 6 over capacitance
                       (u_pool/g_port[3].u_buffer.credit/Q 643 fF, u_bank0.read_line[3]/Q
                       330 fF); typical: u_bank0's A_DOUT[1] 75.2 fF against 64
    OPEN  slack        34 of 39: recovery/func/slow -0.281 ns (u_rstgen.u_core_reset to
                       u_spill.g_port[0].line_count[8], 12 endpoints), setup/func/slow
                       -0.276 ns (u_bank3.read_line[5] to u_bank0 A_BM[0], 12 endpoints),
                       hold/shift -0.111 / -0.090 / -0.084 ns at u_ring_head.u_ack_sync.stage1
    FAIL  clocks       17 of 19: clock slew 156.8 ps at the typical corner against 150 at
                       u_pool/rsp_valid[3]/CLK, behind the tree builder's wire4713, 650 um away
    OPEN  routing      5 of 6: 86 nets above TopMetal1, all at the bond pads
    ERROR lvs          25 of 26: inside/fce_chan, no sign-off of the partition's GDS in
                       this build folder
    OPEN  drc          3 of 6: 2 M5.b and 2 M5.e at (1246.70, 1405.22) and (1609.30,
                       1405.22) um, and 8,192 metal1_pin_Offgrid (7,815 s)
    PASS  ir           static drop within the limit
    SIGNOFF FAIL fce_chip (not signed off): 23 passed; failed: lvs, clocks, levels;
      open: routing, drc, slack, electrical; not applicable: frozen, rebuilt, faults, record

The recovery path shows the cause of the reset miss: from the
synchronizer the clk_core reset passes a hold delay cell, a nand2b and
eight levels of buf_1 to buf_4 fanout buffers (5.7 ns of the 6.4 ns) on
its way to the spill unit.

Flat timing (own check), worst slack (ns)::

    func  slow setup  partitions +0.621 .. +0.646   top +0.012   boundary +0.013
    func  fast hold   u_chan0/2 -0.111 (39 endpoints)   u_chan1/3 -0.005   top +0.090
    shift slow hold   top -0.159 (u_ring_head.u_ack_sync.stage1)
    shift fast hold   u_chan0/2 -0.105   top -0.120
    func  slow top clk_core skew 1.240 ns (u_pool/rsp_valid[1]/CLK at 4.951 ns)
    func  slow generator skew 3.311 ns, generator with top 3.717 ns
