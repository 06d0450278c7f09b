chan-c1 and chan-c2: clock tree and global route of fce_chan
=============================================================

Both runs start from chan-p7's placement (``make chan-place`` reproduced
``3_place.odb`` bit for bit) and build the tree with ``make chan-cts``:
``CTS_CLUSTER_SIZE`` = 8, ``SKIP_CTS_REPAIR_TIMING`` = 1,
``HOLD_SLACK_MARGIN`` = 0.05, the SRAM clock pins taken off before the
tree builder (``flow/fce_chan/cts.tcl``) and hung on a leaf of the
register tree after it, ``clk_d4`` delayed at its port to ``clk_core``'s
mean latency, the SDC read again with the tree built, and timing repaired
(``flow/fce_chan/cts_post.tcl``). ``make chan-grt`` then routes with
Metal2 at 0.65, Metal3 at 0.5 and Metal4 to Metal5 at 0.15, on the 0.48 by
0.42 um tracks of the floorplan (``flow/fce_chan/grt.tcl``). All figures
are for 8 cores, mode ``func``.

chan-c1 used ``CTS_BUF_DISTANCE`` = 100. Its tree met timing, but one
root (``clkbuf_0_u_port.request_clk``) drove 16 loads against the kit's
limit of 8, and the scan enable's 3,412 loads were still on the bare
port, as placement left them (the SDC's case analysis keeps every repair
off that net), with a slew of 43 ns at the scan flops (slow corner).
Global routing had no overflow, and the flow's repair at global route
reached +0.024 ns, but its antenna repair had not ended after 11 minutes
and was stopped.

chan-c2 changes three things:

- ``CTS_BUF_DISTANCE`` = 200. In chan-c1 each level of the trunk from
  the east edge took two buffers (``clkbuf_1_0_0``, ``clkbuf_1_0_1``),
  and the tree of the ungated registers got six delay buffers at its root
  to match. The mean latency of ``clk_core`` fell from 1.813 to 1.573 ns.
- A root that drives more than eight loads gets a twin on the same input,
  which takes half of them. With the longer distance three roots drove 16
  (``rclk_regs``, ``u_port.request_clk``, ``u_port.response_clk``).
- The hook leaves ``scan_en`` free before repair, as ``signoff help
  closing`` advises for a flow: ``repair_design`` put 613 buffers on it
  and one other net, and shift paths get hold repair. Sign-off's modes
  still hold it.

From ``make chan-clock-report`` (slow corner alone, propagated, from the
clock port, so the port's driving cell of about 0.13 ns is included)::

  4_cts      pins  srams  min ns  mean ns  max ns  skew ns
  clk_core   3133      2   1.429    1.573   1.655    0.227
  clk_d4       90      0   1.569    1.589   1.639    0.070
  rclk        129      0   0.833    0.870   0.961    0.128
  SRAM u_bank0/u_macro/A_CLK 1.590, u_bank1/u_macro/A_CLK 1.581
  clk_d4 to clk_core  1616 pairs  -0.144 to +0.077 ns
  clk_core to clk_d4  no register pair

================================ ========= ========= =========
                                 chan-c1   chan-c2   chan-c2
                                 4_cts     4_cts     5_1_grt
================================ ========= ========= =========
``clk_core`` latency, mean (ns)  1.813     1.573     1.614
``clk_core`` latency, max (ns)   1.886     1.655     1.690
``clk_d4`` latency, mean (ns)    1.945     1.589     1.650
skew in ``clk_core`` (ns)        0.179     0.227     0.207
skew in ``clk_d4`` (ns)          0.076     0.070     0.029
crossing skew, worst (ns)        0.231     0.144     0.159
setup, slow (ns)                 +0.057    +0.176    +0.047
hold, slow (ns)                  +0.052    +0.054    +0.073
setup, fast (ns)                 +2.305    +2.308    +2.298
hold, fast (ns)                  +0.051    +0.051    +0.034
clock nets over fanout 8         1         0         0
scan enable slew, slow (ns)      43        in limit  in limit
hold buffers at the tree         310       281
standard cells                   20,349    20,808    20,844
utilization                      63.6%     63.3%     63.4%
stage time (min)                 2.1       2.2       3.6
================================ ========= ========= =========

Slack is from a session of its own for each corner with the committed
SDC, clocks propagated, placement parasitics after the tree, and after
global routing the design routed again in that session (``make
chan-clock-report`` does the same). Global routing of chan-c2 had no
overflow on any layer::

  Metal2  62.23%  0 / 0 / 0
  Metal3  51.95%  0 / 0 / 0
  Metal4  25.40%  0 / 0 / 0
  Metal5   9.29%  0 / 0 / 0
  Total wirelength: 1562112 um

The flow's repair at global route found 38 setup and 28 hold endpoints
and ended at +0.016 ns setup (worst at a scan enable, which ``func``
does not time) and +0.053 ns hold, and antenna repair went from 44
violations to none.

Parasitics read from ``route.guide`` alone are not enough: that session
put 0.004 pF on the net into ``u_bank1/u_macro/A_DIN[53]``, where routing
gives 0.077, and read 42 hold misses of up to -0.503 ns, all at SRAM data
inputs. The SRAM's hold time grows as the data edge sharpens (0.773 ns at
a slew of 0.337 ns, 1.030 ns at 0.044 ns), so those inputs are the ones
to watch once the layout is extracted.

The worst setup path after global routing is chan-p7's, 20 cells from
the lookup's owner register into a walk slot's line::

  0.047  20  u_lookup/owner_read[0]$_DFFE_PN0P_/Q
             u_lookup/g_slot[0].u_slot/g_line[0].stored_line[5]$_DFFE_PP_/D

``clk_core``'s latest register lies 0.09 ns over the 1.6 ns budget after
global routing, with the port's driver counted. The gated branches set the latency (the
tree to the 62 gates, the gate and its subtree), and the ungated tree is
delayed to match.

.. image:: chan-c1.png

chan-c1 after the tree (``4_cts``).

.. image:: chan-c2.png

chan-c2 after global routing (``5_1_grt``).
