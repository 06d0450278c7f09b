chip-g5: buffers at the partitions' clock pins, the generator matched to the top
================================================================================

The top of commit ab702d0 on run chan-f7's partition (the views and GDS
of run chip-g4's build, ``make signoff`` at commit be39a94), its ORFS
steps called directly at 8 threads, then ``signoff run
signoff/fce_chip.toml --record`` and ``flow/tools/flat_run.py all``.
Against run chip-g4 two changes in the clock step:

- Each side's direct branch to the partitions' ``clk_core`` and ``clk_d4``
  pins ends in a buf_16 between the side's two pins. The side's buffer
  beside the mux drove both pins over 500 um of the vertical channel, and
  in run chip-g3 the slow edge at the north pins set the partition's two
  clk_core roots 31 ps further apart than in the south pair (flat fast hold
  -0.021 ns at ``u_bank0``'s write data inside ``u_chan0``), while in run
  chip-x2 the clk_core pin, the larger load, arrived 0.192 ns behind
  clk_d4 against the partition's budget of 0.15 ns.
- The generator's registers matched to the top again (run chip-x2 put
  them on the dividers' leaf, where ``spill_clear_q`` into the spill unit
  became a clk_core to clk_d2 crossing pair 2.846 ns apart).

Flat timing: every region meets setup and hold in both modes at both
corners, for the first time. Fast hold inside the partitions +0.010 ns
(func and shift), the top +0.117 ns, the boundary +0.130 ns; func slow
setup top +0.078 ns, boundary +0.222 ns. The pins, after the repair::

    INFO u_chan0  port_arrival  clk_core              2.763 ns  driver clk_core_pins_north/X at 2.730 ns, wire 0.033 ns to the first cells (2)
    INFO u_chan0  port_arrival  clk_d4                2.668 ns  driver clk_d4_pins_north/X at 2.644 ns, wire 0.024 ns to the first cells (1)

Sign-off failed on one endpoint::

    FAIL  slack        38 of 39 items passed, 65 s
            fail setup/func/slow_1p08V_125C: -0.18839 ns (at least 0), u_pool/u_bank3.read_line[4]$_DFF_P_/Q to u_pool/u_bank0.u_sram/u_macro/A_DIN[26]; 1 of 5082 endpoints miss, by 0.1884 ns in all

The path ends in a nand4_1 that drives 130 fF of routed wire to the SRAM
with 2.33 ns of slew (1.92 ns of delay). The repair's second round read
+0.187 ns on its placement estimates for the nets it changed, and the
extraction after it -0.337 ns; no third round ran. Run chip-g6 adds one.

=============================================  ==========  ==========
figure                                         chip-g3     chip-g5
=============================================  ==========  ==========
north pins, clk_core behind clk_d4 (slow)      0.146       0.095
north pins, wire to the partition (slow)       0.202       0.033
func fast hold inside u_chan0 (flat)           -0.021      +0.010
shift fast hold inside u_chan0 (flat)          -0.053      +0.010
func slow setup top / boundary (flat)          +0.130 /    +0.078 /
                                               +0.102      +0.222
top clk_core skew, slow (flat)                 0.877       0.934
generator skew, slow (flat)                    3.133       3.323
crossing clk_core to clk_d2 (flat, slow)       0.459       -0.453
sign-off func setup slow                       +0.002      -0.188
=============================================  ==========  ==========

Sign-off::

    SIGNOFF FAIL fce_chip (not signed off): 29 passed; failed: slack; open: routing; not applicable: frozen, rebuilt, record

DRC 0 markers, LVS 25 of 25, static IR drop 0.41% (4.91 mV), electrical,
clocks, crossings, bench, coverage and mutants pass; routing open on the
bond pads' TopMetal2 shapes (the 'tool:' row). Worst slack (ns): func
setup -0.188 slow, +0.776 fast; hold +0.342 slow, +0.140 fast; shift setup
+4.568 slow, hold +0.140 fast. Sign-off counts 15,566 placed cells in the
top.
