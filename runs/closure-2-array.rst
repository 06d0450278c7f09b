Closure 2: the top's data paths across the array
================================================

Cause. The pool's response buses run from the pool band north of the
array to all four partitions, the south pair's over the north partitions
on TopMetal1. In run chip-f8 the drivers of the south buses were
``a21oi_2`` gates driving up to 765 fF (``u_pool/_12425_``, 4.94 ns of
slew on ``rsp_data[77]``), and sign-off read -0.394 ns into
``u_chan3/rsp_data[18]``, flat timing -0.886 ns across the boundary. In
run chip-f9 the boundary read +0.013 ns, and the worst path moved inside
the pool (``u_bank3.read_line[5]`` to ``u_bank0`` ``A_BM[0]``, -0.276 ns),
which the repair after routing saw as met on its nominal parasitics.

Fix. The repair after routing now sees these nets as sign-off does
(closure 1) and, in its first round, gives every driver of a net over its
slew or capacitance limit a buf_16 beside its pin, SRAM outputs included
(51 drivers in run chip-g2, most of them rsp_data gates). Setup repair then
works on the extracted slow corner. The planned bus (drivers at the pool
band's edge, repeaters in the channels, the partition's budget set from
the measured arrival) and the register at the pool band's edge were not
needed for these paths and were not built.

Report lines (run chip-g2, repair after routing)::

    Driver u_pool/_11603_ of rsp_data\[213\] now drives eco_drive_0 beside it.
    Overloaded drivers buffered: 51

Before and after (ns, slow corner):

===========================================  ===========  ===========  ===========
path                                         chip-f8      chip-f9      chip-g2
===========================================  ===========  ===========  ===========
sign-off setup, pool to partitions (rsp)     -0.394       met          met
sign-off setup, inside the pool              met          -0.276       met
flat timing, boundary setup                  -0.886       +0.013       +0.209
partition input budget for rsp_data          3.6          3.6          3.6
===========================================  ===========  ===========  ===========

The partition's own paths from ``rsp_data`` keep +1.36 ns of setup at
the 3.6 ns budget (run chan-f4's database); two hold delay cells per bit
stand at its inputs for the budget's 0 ns minimum.
