chip-f1: fce_chip with the routed partition, to global route
=============================================================

The top on the views of run chan-f2 (``make chip-gds``, 8 cores): the
die of 2,856 by 3,446 um, scan chains stitched (1,003 and 1,004 flops,
four lockups, outputs gated by ``test_mode``), the clock trunk from the
southwest pad (nine ``buf_16`` 250 um apart along the west and south
margins and up the vertical channel), 58 clones of the pool's clock gates,
the SRAM clock pins and the spill clock's forwarding inverter hung on the
register tree after the tree builder, and delay chains on the six scan
inputs (3 to 15 ``dlygate4sd3`` each, hold slack +0.17 to +0.35 ns in the
flow).

What stopped the run, in order:

- The tree builder skips a net that already has a clock buffer (CTS-0105).
  A buffer put after each bypass mux left every generator output without
  a tree, and was taken out again.
- Pin access (DRT-0073) failed on ``pool_empty`` of ``u_chan0`` and
  ``u_chan2`` whatever its place, layer, order or connection. It was the
  first north pin of the first instance of each orientation, and only with
  the partition's blockage bloated 0.63 um past its outline on Metal2 to
  Metal5; the abstract now keeps the bloat on Metal1 alone. The partition's
  views did not reach the top at first, because the top's database takes
  them at synthesis; they now enter that stage's key.
- Global routing did not converge: after the first 30 extra iterations the
  router dropped the non-default rules of the generator's output nets and
  started again. The run was still iterating when this record was written.

Clock figures of the built tree, from ``flow/tools/flat_run.py all`` on
the top's clock tree database (placement-estimated parasitics) with the
partition's final netlist and extracted SPEF under each instance::

  func slow  u_chan0..3  insertion_max clk_core  5.200 to 5.215 ns   skew 0.195 ns
  func slow  u_chan0..3  insertion_max clk_d4    4.73 (north), 5.29 to 5.32 (south)
  func slow  u_chan0  crossing clk_d4>clk_core   0.517 ns  (u_chan2 0.496, south -0.22, -0.26)
  func slow  top   insertion_max clk_core 4.745 ns, skew 3.297 ns (generator flops at 1.5 ns)
  shift slow u_chan0..3  skew 0.92 to 1.10 ns (rclk branch earlier than clk_core)
  func slow  setup top -0.304 ns (9 endpoints); hold u_chan0 -0.180, u_chan2 -0.160
  shift fast hold top -0.863 ns, partitions -0.40 to -0.42 ns

Insertion stays within 6.0 ns at every instance. The misses come from the
top's branches: the north partitions' ``clk_d4`` arrives 0.5 ns before
their ``clk_core``, the ``rclk`` branch is 2.3 ns short of ``clk_core``'s
in shift, and the generator's own flops sit 3.3 ns ahead of the strip.
Each needs the top's branches balanced at the partitions' ports, which
the next run adds.

Sign-off's early run on this database (``--early``) passes sdc,
constrained and exceptions.
