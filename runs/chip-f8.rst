chip-f8: the generator's clock paths straightened, the router's patches kept
===========================================================================

Both levels rebuilt from an empty build folder on a new machine (``make
chip-signoff-gds``, 8 threads to the clock step, 12 from global route),
then ``signoff run`` on each level, ``make own-checks``.

What changed since run chip-f7, and why:

- Repair after routing (``route_post.tcl``): extraction runs on a copy of
  the database in a session of its own. ``extract_parasitics`` takes the
  detailed router's patches off the database that it reads: a probe on the
  flow's gcd design counted 407 patch rectangles after detailed routing
  and none after extraction, and 407 through the whole repair once the
  extraction ran apart. Run chip-f7 extracted in the router's session
  before and after its repair, so its routed top held no patch, and its
  GDS 11,707 Metal2, 2,462 Metal3 and 1,162 Metal4 pieces under the
  minimum area. The step writes its patch count after each routing step.
  A second round of design repair alone follows when the first leaves
  pins over slew or capacitance.
- Clock step (``cts_post.tcl``): each clock input of a kept generator cell
  goes back onto the net ahead of placement's repair buffers, the kept
  clk_d2 and clk_d4 buffers go beside their muxes, and the repair buffers
  on the dividers' outputs (``wire4666``, 457 um away, and ``wire4665``,
  417 um) beside the dividers. Each mux's loads that lead to no partition
  hang on one buf_16 beside it (``clk_core_top``, ``clk_d2_top``,
  ``clk_d4_top``, ``rclk_top``), which is matched apart from the
  partitions' branches.

The partition, rebuilt from its own RTL with the same scripts as run
chan-f4, signed off again (``signoff run signoff/fce_chan.toml -j 6``):
``SIGNOFF PASS fce_chan: 29 passed``, func setup +0.488 ns (slow), hold
+0.014 ns (fast), 22,219 placed cells.

Stage times of the top: placement 2 min, clock step 12 min, global route
8.5 min, detailed route with its repair 35 min, final report and GDS
about 5 min.

Clock step
----------

Generator paths (slow corner, placement estimate)::

    u_clkgen.u_d2_mux.u_cell/A0 back on u_clkgen.d2_buffered, past wire4714.
    u_clkgen.u_d2_mux.u_cell/A1 back on clknet_1_1__leaf_u_clkgen.core_buffered, past wire4711.
    u_clkgen.u_ring_mux.u_cell/A0 back on rclk_in, past wire4715.
    u_clkgen.u_d2_buf.u_cell moved 106 um, beside u_clkgen.u_d2_mux.u_cell.
    wire4666 moved from 457 um to beside u_clkgen.div2_q$_SDFFE_PP0N_.
    u_clkgen.u_core_mux.u_cell/X arrival 2.910 ns
    u_clkgen.u_d2_mux.u_cell/X arrival 3.042 ns

Branches and matching::

    clk_core: the top's registers at 4.730 ns, 1.951 ns after clk_core_top/A.
    clk_d2: the top's registers at 4.252 ns, 1.553 ns after clk_d2_top/A.
    clk_d2_top: 2 delay cells, 0.050 ns ahead, was 0.478 ns.
    clk_d4_top: 2 delay cells, 0.027 ns ahead, was 0.819 ns.
    rclk_top: 1 delay cells, -0.138 ns ahead, was 0.629 ns.
    u_chan0: clk_d4 0.059 ns ahead of clk_core at the pin, clk_core at 3.241 ns.
    Top's registers by full count: clk_core 4.731 ns, clk_d2 4.636 ns, rclk 3.893 ns.

The partitions' clk_core pins now take 3.24 ns (run chip-f7: 4.24 ns), since
their branch buffers no longer wait behind the long mux nets. Hold repair
inserted 1,204 buffers (+0.5% area).

Global and detailed route
-------------------------

Global route without overflow (2,695,975 um); repair at its estimate left
setup at -0.001 ns (1 endpoint) and hold met. Detailed route: 0 violations.
The repair after it, with the patch counts::

    Patches after the first detailed route: 26731; signal nets on TopMetal2: 0
    ECO before repair: worst slack max -0.640, slew violations 70, capacitance violations 34
    Patches first round, after legalization: 24871
    Patches first round, after its detailed route: 26604
    ECO after the first round and routing: worst slack max -0.032, slew violations 49, capacitance violations 33
    ECO after repair and routing: worst slack max -0.032, slew violations 46, capacitance violations 29
    Patches at the end of the repair: 26613; signal nets on TopMetal2: 0

The first round's legalization moved one of its 110 cells 338 um. Most of
the slew and capacitance pins left are the output pads' board-side pins
(5 pF); the rest are the drivers of the pool's rsp_data nets to the south
partitions and of d4_rst_n (below). 0 antenna violations; 2,254,399 um of
wire, 123,473 vias.

Flat timing (own check, ``make own-checks``)
-------------------------------------------

Both final netlists and SPEFs, 1,322 antenna diodes put back; worst slack
by region (ns)::

    func  slow setup  u_chan0..3 +0.620 .. +0.646   top -0.041   boundary -0.886
    func  slow hold   all regions met (u_chan0 +0.033, top +0.070)
    func  fast hold   u_chan0/2 -0.116   u_chan1/3 +0.007   top -0.311   boundary +0.211
    shift slow hold   partitions met   top -0.146 (1 path)
    shift fast hold   u_chan0/2 -0.123   u_chan1/3 +0.002   top -0.263   boundary +0.196

Clock figures, func, slow unless stated::

    PASS u_chan0..3  insertion_max clk_core 4.062 .. 4.245 ns   clk_d4 3.933 .. 3.956 ns
    PASS u_chan0..3  skew clk_core 0.223 .. 0.225 ns, clk_d4 0.051 ns
    PASS u_chan0..3  crossing clk_d4>clk_core 0.145 .. 0.306 ns (fast: within 0.224 ns)
    PASS top         insertion_max clk_core 4.396 ns   clk_d2 4.658 ns   clk_d4 4.295 ns
    PASS top         skew clk_core 0.795 ns (fast 0.344), clk_d2 0.341 ns
    FAIL top         crossing clk_core>clk_d2 0.747 ns, clk_d2>clk_core -0.714 ns (fast 0.631, -0.598)
    FAIL generator   skew clk_core 3.075 ns, div2_q to reset_age[0]
    shift: FAIL top skew clk_core 1.077 ns (slow; fast 0.772), u_ring_head.pool_empty_seen to u_spill.word[1]

The partitions' insertion fell from 5.30 to 5.52 ns (run chip-f7) to 4.06
to 4.25 ns, and the top's clk_core skew from 1.107 to 0.795 ns. The
partitions' ports read 2.58 to 2.69 ns for clk_core and 2.54 to 2.55 ns
for clk_d4: the north pair's clk_core pins 0.14 ns behind their clk_d4
pins, which the partition's own hold margin at the clk_d4 to clk_core
crossing (+0.014 ns, fast) does not cover.

clk_d2 behind: the routed ``clk_d2_top`` net, one buf_16 driving 1,500 um
to the tree builder's roots beside the spill unit, carries 596 fF, and
the wire to ``clkbuf_regs_2_clk_core`` takes 0.81 ns at the fast corner
(``clk_core_top``, 800 um: 198 fF, 0.17 ns); at the placement estimate the
same branch had run 0.48 ns ahead before its delay cells.

Sign-off (``signoff run signoff/fce_chip.toml -j 10 --record``)
-------------------------------------------------------------

::

    SIGNOFF OPEN fce_chip (not signed off): 26 passed; open: routing, drc,
    slack, electrical; not applicable: frozen, rebuilt, faults, record
    PASS  lvs          25 of 25 items
    OPEN  drc          3 of 5: M5.b 2, M5.e 2 at (1246.70, 1405.22) and
                       (1609.30, 1405.22) um, the partitions' edges (7,609 s)
    OPEN  routing      5 of 6: 86 nets above TopMetal1, all at the bond pads
                       (x = 105 um and the like)
    OPEN  slack        setup/func/slow -0.394 ns (u_pool/u_bank0.read_line[18]
                         to u_chan3/rsp_data[18], 22 of 5,087 endpoints)
                       output_setup/func/slow -0.089 ns (spill_data[8], 1 of 18)
                       hold/func +0.079 slow, -0.132 typ, -0.200 fast
                         (u_rstgen.u_core_sync.q to u_spill.line_active)
                       hold/shift -0.120 slow, -0.139 typ (u_ring_head.u_ack_sync.stage1),
                         -0.152 fast (u_spill.write_ptr[8] to prefetch_valid)
    OPEN  electrical   19 pins over slew, 14 over capacitance (slow)
    PASS  ir           0.33% (3.94 mV)

Against run chip-f7: the minimum-area markers (11,707 M2.d, 2,462 M3.d,
1,162 M4.d) and the two M2.b markers are gone, shift hold at the ring
head's acknowledge synchronizer went from -0.416 to -0.120 ns, func slow
hold now passes, spill_data output setup from -0.340 to -0.089 ns; func
slow setup went from -0.302 to -0.394 ns on the pool's rsp_data nets to
the south partitions, whose drivers sign-off also lists over slew.

Own checks
----------

``make own-checks`` ran the flat timing (misses above), its spoiled
cases (4 of 4 fail as they must), the four-state bench (passes) and the
floorplan check (18 items on fce_chan, 54 on fce_chip, spoiled cases
rejected). Its scan-shift step found the clock script already changed in
the working tree for run chip-f9 and started the clock step again, which
stopped; the scan-shift target's commands were then run by hand on run
chip-f8's final netlists: fce_chan 1 of 1 chain and fce_chip 6 of 6
chains shift as traced, and each spoiled netlist fails.
