chip-p4: compact partition abstract
===================================

The partition's LEF abstract had been written with a bloat factor of 0,
which copies every shape into the obstructions. It held 625,000 Metal1
rectangles and took 26.6 MB, all of it read by every stage of the top.

``flow/tools/abstract.tcl`` now blocks Metal1 to Metal5 whole and takes the
TopMetal1 obstruction out. TopMetal1 carries only the supply straps, which
stay in the LEF as the VDD and VSS pins, so the gaps between the pairs are
open to the top's buses::

  OBS
    LAYER Metal1 ;
     RECT  0 -0.63 960.48 960.75 ;
    ...
    LAYER Metal5 ;
     RECT  0 -0.63 960.48 960.75 ;
  END

The LEF is now 50 kB. The same run took the installed flow scripts and the
kit's views into the synthesis key, so both levels were rebuilt from
synthesis (10.9 minutes for the partition, its views and the top on 8
threads, with the floorplan checks).

=================== ============= =============
slow corner         func          shift
=================== ============= =============
clk_core setup      -0.033 (1)    +4.996
clk_d2 setup        +2.371
clk_d4 setup        +5.781
spill_clk setup     +0.083        +12.943
rclk setup          +5.120
cells, utilization  11,455, 82.5%
=================== ============= =============

The one failing endpoint ends a 28-cell path from a pool port buffer's
stored operation (``u_pool/g_port[3].u_buffer.g_entry[0].stored[74]``)
through the EVICT arbitration into ``u_spill.g_port[1].busy``. The logic
takes 5.3 ns, and the last two cells drive 0.15 and 0.17 pF from the pool
band up to the spill band (1.1 ns). This one went to the RTL owner, since a
register on the EVICT grant ahead of the spill unit would clear it.
