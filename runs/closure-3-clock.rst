Closure 3: the top's clock structure
====================================

Cause. The generator's dividers run on the end of the clk_core trunk, the
source of clk_d2 and clk_d4, while the generator's other registers
(``reset_age``, ``spill_clear_q``) are matched to the top's clk_core
registers, 3.1 ns later, so that their paths into the spill unit's clk_d2
registers keep their hold. The generator's skew therefore reads 3.1 ns
against 0.8, and the paths from those registers into the dividers lose
the skew: sign-off reads -0.084 ns at ``div4_q`` from ``reset_age[6]`` in
run chip-g2 (3 endpoints). The top's own clk_core skew (1.24 ns in the
rebuild of run chip-f9, 1.31 ns in run chip-g2) comes from u_pool's
``rsp_valid`` registers, which placement pulls into the array's channels
towards the partitions' pins: their clock leaves the top's tree and
crosses up to 1,400 um. The same register broke sign-off's clock slew at
the typical corner (157 ps in run chip-f9, 939 ps in run chip-g2).

Attempts:

- Run chip-f8: the generator's clock inputs taken back past placement's
  repair buffers, branches of their own for the top's trees; the top's
  clk_core to clk_d2 crossing fell from 0.747 ns to within 0.5 ns (run
  chip-f9 and after).
- Run chip-f9: repeaters every 300 um on the top's branches.
- Run chip-g2: the tree builder's repair buffer on the far register moved
  to it. Design repair then put a buf_16 back beside the tree and drove
  the register over 1,400 um, which made the slew worse (939 ps).

Not built: the generator's registers on the dividers' leaf (their paths
into the top's clk_d2 registers would then need 3 ns of hold delay, and
the generator and the top would still differ by 3 ns), and the
``rsp_valid`` registers held in the top strip.

===============================================  ===========  ===========
figure (flat timing, func slow)                  chip-f9      chip-g2
===============================================  ===========  ===========
generator skew (limit 0.8)                       3.311        3.102
top clk_core skew (limit 0.8)                    1.240        1.306
top crossing clk_core to clk_d2 (limit 0.5)      0.449        -0.471
top crossing clk_d2 to clk_core (limit 0.5)      -0.430       -0.116
sign-off clock slew, typical (limit 150 ps)      157 ps       939 ps
sign-off setup into the dividers                 met          -0.084
===============================================  ===========  ===========

Runs chip-g3 to chip-g5
-----------------------

- Run chip-g3: the pool's registers kept in the top strip; the top's
  clk_core skew fell to 0.877 ns and the clock slew miss went.
- Run chip-x2 (a probe on run chip-g3's placement, ``runs/chip-x2.rst``):
  the generator's registers on the dividers' leaf brought the generator's
  skew to 0.125 ns, but ``spill_clear_q``, which clears the spill unit's
  clk_d2 registers, then formed a clk_core to clk_d2 crossing pair 2.846
  ns apart (limit 0.5). Run chip-g4 (the ``make signoff`` run) carried the
  same step, and with the generator's registers on the trunk's last
  buffer sign-off read a fanout of 9 there and 190 ps of clock slew at
  ``u_clkgen.reset_age[7]`` (typical). The generator's registers went back
  to the top's latency (commit ab702d0). A register that clears clk_d2
  registers beside the dividers cannot meet both figures: closing the
  generator's skew needs ``spill_clear_q`` out of the generator (into the
  spill unit, or clocked by clk_d2), an RTL change that this record is
  the reason for and that was not made here.
- Run chip-x2: a balance below ``clk_core_top`` delayed the register tree
  (273 sinks) by one cell; the top's skew stayed at 0.873 ns, its early
  end now ``u_spill.u_fifo_hi``'s A_CLK on a gated-tree leaf 307 um from
  it, its late end the spill write gate's clone. The step stays in the
  flow, off unless ``TOP_CLOCK_BALANCE=1``.
- Run chip-g5: buffers at the partitions' pins (closure 4);
  the top's skew read 0.934 ns (``u_pool/second_result[10]`` to
  ``u_ring_head.snapshot[1]``).

=====================================  ========  ========  ========
figure (flat timing, func slow)        chip-g3   chip-x2   chip-g5
=====================================  ========  ========  ========
generator skew (limit 0.8)             3.133     0.125     3.323
top clk_core skew (limit 0.8)          0.877     0.873     0.934
crossing clk_core to clk_d2 (0.5)      0.459     2.846     -0.453
crossing clk_d2 to clk_core (0.5)      -0.348    0.058     -0.402
=====================================  ========  ========  ========

Open: the generator's skew (its cause above) and the top's clk_core skew,
whose ends are the deepest gated subtrees and registers or an SRAM clock
pin on early leaves; a tree for the top built per
clock-gate depth, or the SRAM pins moved by the tree's own leaf
placement, is the next attempt.


Run chip-g7 left the clock steps as they are: the top's clk_core skew
read 0.943 ns and the generator's 3.280 ns (func, slow, flat timing),
within 0.05 ns of run chip-g5's, since only the repair after routing
changed.

Release 1.1: the generator's island and the balance
---------------------------------------------------

The RTL change that this record asked for (commit 56d151f) takes
spill_clear_q out of the generator into the reset generator and gives the
generator a synchronizer of rst_n of its own, so that its registers share
no timed path with another tree. The clock step then hangs them on two
buf_16 twins of the trunk's last buffer, fences the generator's own gates
beside them, and balances the top's clk_core tree (run chip-x3: the gated
tree one repeater up, gates' first buffers beside their gates, late gates
onto earlier leaves, the register tree to a floor, SRAM pins onto leaves
of like arrival, repeaters on long tree wires). Run chip-h1, routed:

=====================================  ========  ========
figure (flat timing, slow)             chip-g7   chip-h1
=====================================  ========  ========
generator skew (limit 0.8)             3.280     0.005
island paths to other trees            33        0
top clk_core skew, func (limit 0.8)    0.943     0.584
top clk_core skew, shift (limit 0.8)   0.943     0.828
crossing clk_d2 to clk_core (0.5)      -0.438    +0.530
=====================================  ========  ========

Open: the shift skew and the one crossing, both from the clk_d2 tree,
which the clock step matches to the mean of the top's clk_core registers
rather than to the spill unit's clk_core registers it exchanges data
with, and u_bank2's read registers at the late end (run chip-x3's sixth
try removes the fold that makes them late; not yet routed).

Release 1.1: clk_d2 matched to its partners
-------------------------------------------

Run chip-h2 (commit ed30984) takes the folds of the gated tree out (run
chip-x3's sixth try) and matches the clk_d2 tree to the clk_core
registers it exchanges data with: the spill unit's own and the reset
generator's spill_clear_q, 270 register pairs that the timer finds
between the two clocks. Delay cells ahead of clk_d2_top bring the middle
of clk_core's arrival minus clk_d2's over those pairs to zero, at the
clock step on the placement estimate and again on the extracted
parasitics before the first repair after routing (``route_post.tcl``).
On this tree the clock step's match put one delay cell there (the pairs
at -0.137 to +0.077 ns), the same cell that the former match to the mean
of the top's clk_core registers gives: the clock step of commit d402045
on the same placement built the same tree, and both read the same
figures at global route. After detailed routing the extracted pairs read
-0.065 to +0.130 ns, so the second match added and removed nothing. The
crossing's fall from run chip-h1 therefore comes from the tree, whose
folds are out, and not from the new match, which stands guard for a tree
whose extracted arrivals stray from the estimate as run chip-h1's did
(0.42 to 0.53 ns at the pairs once extracted). Why that tree strayed so
far was not examined further.

=====================================  ========  ========  ========
figure (flat timing, slow)             chip-g7   chip-h1   chip-h2
=====================================  ========  ========  ========
generator skew (limit 0.8)             3.280     0.005     0.003
island paths to other trees            33        0         0
top clk_core skew, func (limit 0.8)    0.943     0.584     0.664
top clk_core skew, shift (limit 0.8)   0.943     0.828     0.664
top clk_d2 skew (limit 0.8)            0.324     0.431     0.441
crossing clk_core to clk_d2 (0.5)      +0.455    -0.485    -0.095
crossing clk_d2 to clk_core (0.5)      -0.438    +0.530    +0.125
=====================================  ========  ========  ========

In shift the top's group now runs from u_pool/first_result[1] to
u_spill.write_word[61] (a register of the spill unit's write gate), the
same ends as in func: the clk_d2 tree's sinks lie inside the clk_core
tree's spread. At global route the same tree read 0.708 ns (func and
shift, slow) and 0.373 ns fast; routed and extracted, 0.664 and 0.325 ns.
Every clock figure of the specification meets in run chip-h2 (the
release record, ``runs/release-1.1.rst``).
