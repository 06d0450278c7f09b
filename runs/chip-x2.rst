chip-x2: the top's clock steps of commit 100d6c4 on run chip-g3's placement
===========================================================================

A probe, not a sign-off run: run chip-g3's placement (on run chan-f5's
views) copied to a folder of its own and taken through the clock step,
global route, detailed route with its repair, and the final step with the
flow of commit 100d6c4 (ORFS steps called directly, 8 threads for the
clock step, 4 after it), then ``flow/tools/flat_run.py all`` on its final
netlist and SPEF with run chan-f5's. Three changes against run chip-g3:

1. The generator's registers (``reset_age``, ``spill_clear_q``) on the
   dividers' leaf instead of a delay branch matched to the top, with delay
   cells on the spill clear until removal keeps 1.2 ns at the slow corner.
2. A balance below ``clk_core_top``: each subtree whose latest sink lies
   more than 0.35 ns before the 90th percentile of the top's sinks gets a
   delay branch at its buffer.
3. The partitions' ``rclk`` pins matched to their ``clk_core`` pins as
   shift sees them (through the ring mux's A1 input).

Clock step::

    Spill clear: removal -0.449 ns, recovery 4.470 ns (slow), loads wire4699/A.
    Spill clear: 3 delay cells, removal 1.229 ns, recovery 2.611 ns (slow).
    clk_core: sinks below clk_core_top at 4.255 (first), 4.399 (10%), 4.838 (50%), 4.931 (90%), 5.327 ns (last).
    clk_core: clkbuf_regs_3_clk_core, 273 sinks at 4.255 to 4.579 ns.
    clk_core_balance_0: 1 delay cells, 0.032 ns ahead, was 0.338 ns.
    rclk_branch: 0 delay cells, 0.051 ns ahead, was 0.051 ns.

Global route's repair ended at -0.115 ns (``u_chan3/rsp_data[21]``; run
chip-g3: +0.029 ns); the repair after detailed routing brought the flow's
own func slow setup to -0.070 ns (run chip-g3: -0.116 ns) and fast hold to
-0.002 ns (4 pins under the 0.05 ns margin).

Flat timing (ns)::

    PASS generator insertion_max clk_core              1.396 ns  15 sinks, 0 SRAM, at u_clkgen.reset_age[4]$_SDFF_PP0_/CLK
    PASS generator skew          clk_core              0.125 ns  u_clkgen.reset_age[1]$_SDFF_PP0_/CLK to u_clkgen.reset_age[4]$_SDFF_PP0_/CLK
    FAIL generator skew_with_top clk_core              3.470 ns  generator and top registers together
    FAIL top      crossing      clk_core>clk_d2       2.846 ns  148 pairs, -0.121 to 2.846 ns, worst u_clkgen.spill_clear_q$_DFF_P_/CLK to u_spill.spill_data[0]$_DFF_PN0_/CLK
    FAIL top      skew          clk_core              0.873 ns  u_spill.u_fifo_hi/u_macro/A_CLK to u_spill.write_word[54]$_DFF_P_/CLK

=========================================  ==========  ==========
figure (flat timing)                       chip-g3     chip-x2
=========================================  ==========  ==========
generator skew, slow                       3.133       0.125
crossing clk_core to clk_d2, slow          0.459       2.846
top clk_core skew, slow                    0.877       0.873
func setup slow, top / boundary            +0.130 /    +0.055 /
                                           +0.102      +0.071
func hold fast inside u_chan0              -0.021      -0.025
shift hold fast inside u_chan0             -0.053      -0.107
north pins, clk_core behind clk_d4 (slow)  0.146       0.192
=========================================  ==========  ==========

What it decided:

- On the dividers' leaf the generator's skew meets its limit, but
  ``spill_clear_q``, which clears the spill unit's clk_d2 registers, then
  forms a clk_core to clk_d2 crossing pair 2.8 ns apart. A register that
  clears clk_d2 registers beside the dividers cannot meet both figures;
  the crossing is the specification's, so the generator's registers went
  back to the top's latency (commit ab702d0), and the generator's skew
  stays open with this cause.
- The balance moved the register tree but not the top's skew: the early
  end is now u_spill's ``u_fifo_hi`` A_CLK on a leaf of the gated tree
  (307 um from it, no closer leaf), and the late end the spill write
  gate's clone. It stays in the flow, off unless ``TOP_CLOCK_BALANCE=1``.
- The north partitions' clk_core pins arrived 0.192 ns behind their clk_d4
  pins once extracted (0.044 to 0.066 ns at the clock step's estimate),
  over the budget of 0.15: the side's buffer beside the mux drives both
  pins over the vertical channel, and the clk_core pin's load is the
  larger. This and the slow edge at the north pins (the partition's two
  clk_core roots 31 ps further apart than in the south pair, the SRAM
  write data hold above) led to a buffer at each side's pins (commit
  e9bf87c).
