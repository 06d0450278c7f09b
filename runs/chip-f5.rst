chip-f5: the top with the west fail pads beside their partitions
================================================================

Run chip-f4's flow with the west pad order corrected (channel 1's fail
pads south, channel 0's north, beside u_chan1 and u_chan0), from the
floorplan (``make chip-signoff-gds``, 14 threads).

- ``check_floorplan`` on the placement: 54 of 54 items, among them the new
  fail-pad items::

    PASS fail pads u_chan0   11 pads, middle at y 2291 um, partition from 1455 to 2468 um
    PASS fail pads u_chan1   11 pads, middle at y 892 um, partition from 392 to 1405 um

  and the spoiled case with the old order fails them (middle of
  u_chan0's pads at y 892 um).
- Clock step: the same figures as run chip-f4 (the top's logic and trees
  sit in the north strip, away from the west pads): generator registers
  at 4.744 ns against the top's 4.776 ns, clk_d4 0.377 to 0.472 ns ahead
  of clk_core at the partition pins at the estimate (target 0.47).
- Global route: no overflow after its rounds (run chip-f4: 50 tiles on
  ``u_pad_fail1_frame.p2c``), 342 s against 611 s; wirelength 2,768,083 um::

    Layer     Resource   Demand  Usage (%)   Overflow
    Metal2      422788    70640     16.71%          0
    Metal3      413927    96564     23.33%          0
    Metal4      577529    61760     10.69%          0
    Metal5      754041    93007     12.33%          0
    TopMetal1   252110     5945      2.36%          0
    TopMetal2     2437        0      0.00%          0

The run was in global route's repairs when this record was written; its
detailed route, the repair after it, the GDS and sign-off are not part of
this record.
