chip-x3: the generator's island and the top's clk_core balance, judged at global route
=====================================================================================

Probes, not sign-off runs: the top of commit d00326b and after, taken
from synthesis through the clock tree and global routing on run chan-f9's
partition views (8 threads a stage), in folders of their own. Each try's
arrivals were read in an OpenROAD session on its ``5_1_grt.odb`` with the
global-route parasitic estimate and one corner's libraries loaded, the
top's clk_core sinks being every register and SRAM clock pin of the top
outside the generator (1,870), referenced to the clock source.

Cause, from run chip-g7's flat timing (func, slow): the tree builder's
register tree reached its sinks at 3.56 to 3.80 ns after the pad, the
gated registers at 4.24 to 4.50 ns, and the SRAM pins on the gated tree's
leaves at 3.91 to 3.94 ns. The gated tree is one buffer level deeper
before its gates (six against five), each gate's first buffer sat at its
registers' centre so that the gate, a weak cell, drove the wire (u_spill's
write gate clone 330 um, 0.43 ns), and two long leaves (969 and 1,127 um)
fed the late gates.

Tries:

1. The island on buf_4 leaves behind the trunk's end: the dividers came
   0.7 ns late at the placement estimate and the partitions' clk_core
   branches took as much delay to stay with clk_d4. The leaves became
   buf_16 twins of the trunk's last buffer.
2. On twins the dividers' muxes still left 0.6 ns after clk_core's: the
   generator's own gates (divider next state, reset age), which flat
   synthesis names without its prefix, sat 600 um north of the fence, and
   the dividers' outputs had 0.8 ns of slew. At global route the top's
   clk_core skew was 0.935 ns (slow), the late end u_spill.write_word[61]
   behind the write gate's clone.
3. The generator's logic and its lockup latch joined the fence; the gated
   tree's root moved up one repeater (gated mean 4.978 to 4.859 ns at the
   placement estimate); nine late gates moved to earlier leaves; the
   register tree took the floor; three SRAM pins moved to register leaves.
4. As 3, with each gate's first buffer beside the gate.
5. As 4, with a buf_16 beside an SRAM pin moved more than 250 um (bank1's
   A_CLK read 209 ps of slew at global route in try 4), and buf_16
   repeaters at most 450 um apart on longer tree wires (commit 986f23b,
   the tree of run chip-h1; the global route below is run chip-h1's own).
6. As 5, with the gated tree's folds taken out: a buffer whose
   grandparent lies nearer than its parent takes its input from the
   grandparent (eight folds, among them clkbuf_2_3_1, which stood 340 um
   south of its parent in the vertical channel and drove back north to
   leaf_0, 1,324 um away).

Global route, one corner loaded (ns)::

    try 2 slow  island 0.038  top clk_core 4.457 to 5.391, skew 0.935 (2%-98%: 4.693 to 5.111)
    try 2 fast  island 0.023  top clk_core 2.167 to 2.595, skew 0.428
    try 4 slow  island 0.004  top clk_core 4.753 to 5.391, skew 0.638 (2%-98%: 4.836 to 5.340)
    try 4 fast  island 0.003  top clk_core 2.327 to 2.783, skew 0.456
    try 4 slow  top clk_d2 4.832 to 5.277, skew 0.445; partitions' clk_core pins 3.85 to 4.04
    try 5 slow  island 0.004  top clk_core 4.788 to 5.600, skew 0.812 (2%-98%: 4.845 to 5.547)
    try 5 fast  island 0.003  top clk_core 2.334 to 2.867, skew 0.533
    try 6 slow  island 0.003  top clk_core 4.503 to 5.282, skew 0.779 (2%-98%: 4.633 to 5.051)
    try 6 fast  island 0.002  top clk_core 2.242 to 2.678, skew 0.437

Global route's repair ended with setup met in tries 2 and 4 (+0.002 and
0.000 ns in the flow's session, run chip-g9: -0.802 ns at this stage
before routing). Try 4's late end is u_pool/u_bank2's read_line
registers behind that bank's read gate (5.34 to 5.39 ns), its early end
the SRAM pins of u_bank0 and u_spill.u_fifo_lo (4.753 ns).

In try 5 the late end was again u_bank2's read registers: their leaf
(leaf_0) hung 1,324 um from clkbuf_2_3_1, and with the repeaters it still
arrived at 4.96 ns against 4.4 ns for most gated leaves, through six tree
levels that run down the channel and back. Try 6 takes those folds out:
the bulk of the sinks closes up (2% to 98% within 0.42 ns, against 0.70 ns
in try 5), but the two tails stay, the register tree's first sinks
(u_pool/second_result[10] at 4.503 ns, since the floor now follows the
lower percentile at the placement estimate) and u_spill.write_word[61]
behind the write gate's clone6 (5.282 ns). Global route's repair ended
with setup met in each (+0.005 ns in try 6, -0.178 ns before its last
pass in try 5) and hold repaired.

What it decided: the generator's registers on two buf_16 twins of the
trunk's last buffer with their own logic fenced beside them (try 2 on),
and the balance steps of try 5 for the routed run chip-h1, started before
try 6 was judged. Try 6's folds are committed (commit 3484656) but
not yet routed: at global route they give 0.779 ns slow, within the 0.8 ns
limit by 0.021 ns and short of the 0.7 ns aim, so the tails need a step of
their own (the register tree's floor taken from the gated sinks alone,
and late gate subtrees moved to earlier leaves by arrival at global
route) before the next routed run. The global-route estimate is not
sign-off: the figures of record come from the flat timing of a routed and
extracted run.
