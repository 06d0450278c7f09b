Closure 6: reset distribution
=============================

Cause. Design repair at placement spreads each synchronized reset over a
chain of its weakest buffers. In the rebuild of run chip-f9 the clk_core
reset went from ``u_rstgen.u_core_reset`` through a hold delay cell, a
nand2b and eight levels of buf_1 to buf_4 (5.7 ns of the 6.4 ns) into the
spill unit, and sign-off read recovery at -0.281 ns (12 endpoints).
``d4_rst_n`` reached the four partitions from one cell at 898 fF in run
chip-f8.

Fix (``cts_post.tcl``, run chip-g2): every buffer between a reset pin and
its synchronizer is raised to at least a buf_4, so each level of the
reset's tree is a short stage, and the repair after routing, now on
sign-off's parasitics, buffers an overloaded reset driver beside it.

::

    Reset trees: 32 buffers, 31 raised to buf_4.

===============================================  ===========  ===========
figure (sign-off, slow)                          chip-f9      chip-g2
===============================================  ===========  ===========
recovery, worst                                  -0.281       met
pins over capacitance (d4_rst_n among them)      6            0
===============================================  ===========  ===========

Not built: a reset tree placed and balanced like a clock tree. The
upsized tree meets recovery and removal at every corner in run chip-g2.
