chan-f6: the partition with a hold margin of 0.25 ns
====================================================

``make signoff SIGNOFF_FLAGS=--record`` in an empty build folder at
commit 100d6c4, stopped after the partition's sign-off. Two changes to
run chan-f5's flow:

- the hold margin of the clock and global-route steps raised from 0.15 to
  0.25 ns, for the write data of ``u_bank0``, which run chan-f5 signed off
  at +0.006 ns (fast) and flat timing of run chip-g3 read at -0.021 ns
  inside ``u_chan0`` and ``u_chan2``;
- the hold check between ``rclk`` and ``clk_core`` kept in the flow (it
  stays false at sign-off, where the two are asynchronous in func), since
  in shift and capture the three clock ports carry ``clk_core`` and flat
  timing of run chip-g3 read -0.053 ns (fast, shift) from ``u_ring.held``
  into ``u_ring.cfg_drain``.

Result. The margin put hold cells on 5,556 endpoints (run chan-f5:
1,400), 3,754 cells against 1,385, and sign-off failed setup by one
endpoint::

    FAIL  slack        41 of 42 items passed, 52 s
            fail setup/func/slow_1p08V_125C: -0.020632 ns (at least 0), u_lookup/read_phase$_DFF_PN0_/Q to u_bank1/u_macro/A_DIN[57]; 1 of 6913 endpoints miss, by 0.02063 ns in all
    SIGNOFF FAIL fce_chan (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record

The failing path carries two dlygate4sd3_1 on ``u_lookup/read_phase``'s
output, put there for the hold of another of its loads (1.41 ns, slow),
and two more at the SRAM pin (1.51 ns). The SRAM's data pins have little
room on either side, so a margin for the whole partition does not serve
them; the margin went back to 0.15 ns (commit be39a94). The ring
crossings' hold check stays: in this run the flow's own timing of the
final database reads +0.308 ns (fast) from ``u_ring.held[17]`` into
``u_ring.cfg_drain`` behind one hold cell.

===========================================  ===========  ===========
sign-off figure                              chan-f5      chan-f6
===========================================  ===========  ===========
func setup slow (ns)                         +0.544       -0.021
func hold fast (ns)                          +0.006       +0.139
placed cells                                 22,203       24,647
hold cells at the clock step                 1,385        3,754
power (mW)                                   8.87         9.10
===========================================  ===========  ===========

DRC 0, LVS, IR drop (0.054%), crossings and the other items passed.
