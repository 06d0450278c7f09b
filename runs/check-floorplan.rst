check-floorplan: floorplan and scan targets
===========================================

``make check-floorplan`` reads the placed database of each level in the
flow's own environment and holds it to the plan: utilization, the keep-out
around every SRAM and partition (no standard cell inside it, and the flow's
halo setting at least the target), pin sides and layers per group, macro
orientation and corner per instance, the partition channels, the clock
generator's fence at the crossing, the pad sides and supply pads, every
flip-flop a scan flip-flop with its SCE on a net, and ``MAX_ROUTING_LAYER``
(Metal5 for fce_chan, TopMetal1 for fce_chip). Stitched chains are not
checked yet.

After the partition passes, the same check runs on the same database with
``tests/cases/bank0_flipped.tcl``, which turns bucket bank 0 upright and
lifts it 10 um, and must fail on that bank. From the chip-p4 run::

  12 passed, 0 failed
  FAIL macro u_bank0/u_macro        orientation R0, target MX; not flush with the south edge
  FAIL keep-out u_bank0/u_macro     90 cells within 20.0 um, flow setting 20 um
  check_floorplan rejected bank0_flipped.tcl as expected
  ...
  PASS clock generator              19 cells, 0 outside the fence, fence 1.1 um from the crossing
  PASS clk_core pad                 southernmost on the west edge
  PASS supply pads south            vdd, vss, iovdd, iovss: 1, 1, 1, 1, at least 1 each
  36 passed, 0 failed

The south edge holds one core and one I/O supply pair, since its 21 signal
pads leave room for only four supply pads among 26 slots, so the check asks
for two pairs on the north edge only.
