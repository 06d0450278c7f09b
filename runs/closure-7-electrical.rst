Closure 7: electrical
=====================

Cause. An input pad's core pin is weak, and design repair left the net
behind it as it was: sign-off read 2.935 ns of slew on
``u_pad_test_mode``'s p2c and 3.611 ns at the far end of ``test_mode_in``,
which runs to the partitions and the generator. The other pins over their
limits were drivers whose routed nets the repair after routing judged on
its own nominal figures (``u_pool/g_port[3].u_buffer.credit`` at 643 fF,
``u_bank0.read_line[3]`` at 330 fF) and an SRAM output (``u_bank0``
``A_DOUT[1]``, 75 fF against 64 at the typical corner), which it never
buffered.

Fix:

- placement (``global_place_post.tcl``): a buf_16 on the core edge in
  front of every input pad whose loads spread over 300 um (34 pads;
  ``test_mode`` 3,704 um, ``scan_en`` 4,006 um);
- repair after routing: the overloaded drivers are found on sign-off's
  parasitics, first thing in each round, and SRAM, partition and input
  pad outputs get their buffer too; only a net with a chip pin is left.

::

    Input pads buffered: 34
    Overloaded drivers buffered: 51   (first round)
    Overloaded drivers buffered: 3    (second round)

=====================================  ===========  ===========
sign-off, pins over the limit          chip-f9      chip-g2
=====================================  ===========  ===========
slew, slow / typical                   10 / 4       0 / 0
capacitance, slow / typical / fast     6 / 2 / 1    0 / 0 / 0
=====================================  ===========  ===========

Run chip-g2's sign-off lists its electrical item as failed only because
the pending row for it was still there; that row is removed.
