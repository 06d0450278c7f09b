chip-p3: supply pins of the kit clock cells
===========================================

``make chip-flow-checks`` on chip-p2 found 18 supply pins on no net, all
on the clock generator's kit cells (``u_clkgen.u_core_buf.u_cell/VDD`` and
the like). The floorplan marks those cells dont_touch so that buffer
removal and sizing leave the generated clocks' pins alone, and
``global_connect`` skips dont_touch cells without a message.

``flow/lib/keep.tcl`` now joins their VDD and VSS pins before it sets the
mark. chip-p3 also took the fce_chan views of the partition's latest RTL.

::

  Kept 9 kit clock cells
  PASS supply_pins    all connected
  PASS grid_VDD       check_power_grid clean
  PASS grid_VSS       check_power_grid clean

=========================== ===========
func, slow corner           chip-p3
=========================== ===========
clk_core setup              -0.029 (4)
clk_d2 / clk_d4 setup       +2.582 / +5.790
spill_clk / rclk setup      +0.070 / +5.113
cells, utilization          11,462, 82.5%
=========================== ===========

The four failing endpoints end one path from
``u_pool/g_port[1].u_buffer.count[2]`` into entry 1 of that port buffer.
Twelve of its 15 cells are ``buf_1`` fanout buffers from the resizer, some
driving 0.19 pF, so it is a buffering problem for the repair after the
clock tree rather than an RTL one.

.. image:: chip-p3.png

Brown: pads and corners. Red: bond pad terminals. Purple: TopMetal2 ring
and straps. Orange: the top's TopMetal1 stripes, kept off the partitions.
Blue: SRAMs with their Metal5 stripes. Grey frames: the four partitions.
