Closure 8: Metal5 markers at the partitions' edges
==================================================

Cause. Sign-off's DRC found 2 M5.b and 2 M5.e markers at (1246.70,
1405.22) and (1609.30, 1405.22) um in runs chip-f2, chip-f7, chip-f8 and
the rebuild of chip-f9 (7,815 s). In the GDS each pair is a VSS via stack
of the partition (Metal1 to TopMetal1, where a TopMetal1 strap meets the
Metal1 rail on the partition's north or south edge, in u_chan1 and
u_chan3) and a top Metal5 wire of an rsp_data net on the first track
outside the edge, 0.01 um apart (M5.b asks 0.21 um, and M5.e 0.24 um,
since the stack's Metal5 is 0.62 um wide over a run of 1.93 um). The
stacks reach past the partition's outline by 0.31 um on Metal5 and 0.63
um on TopMetal1, and the abstract cut its Metal2 to Metal5 blockages back
to the outline, so the top's router did not see them. The kit's deck on
a 6 x 5 um clip of the finished GDS gives exactly these markers; the
other ten such stacks were clean by chance of the track.

Fix (``flow/tools/abstract.tcl``): every supply shape that crosses the
outline becomes a blockage of its own in the partition's LEF, whole on
Metal2 to Metal5 (so the router applies the wide-metal spacing) and only
the part outside the outline on TopMetal1. The router's own check on run
chip-f9's routed DEF with the new LEF reports exactly the two Metal5
spacing errors at the markers, which it does not see with the old one.

=================================  ============  ============
sign-off DRC                       chip-f9       chip-g2
=================================  ============  ============
M5.b / M5.e                        2 / 2         0 / 0
metal1_pin_Offgrid                 8,192         0
run time of the DRC item           7,815 s       3,842 s
=================================  ============  ============

The rebuild of run chip-f9 also showed 8,192 ``metal1_pin_Offgrid``
markers of the deck's extra rules, the first at (2441.21, 2382.74) um;
run chip-g2 shows none. Their cause was not examined.
