chip-h1: the generator's island and the balanced clk_core tree, routed
======================================================================

The top of commit 986f23b taken to GDS by ``make chip-signoff-gds`` in a
clean checkout (first made at commit 41cd2f6 with an empty build folder,
then brought forward), 8 threads a stage, on the partition built in that
checkout: run chan-f10, ``make chan-gds chan-abstract`` from synthesis,
whose netlist, DEF and SDC equal run chan-f9's byte for byte and whose GDS
strmcmp finds equal. The partition's sign-off ran on it (``--record``:
SIGNOFF PASS fce_chan, 30 passed, the record unchanged; ``--release``:
SIGNOFF PASS, 31 passed). The top's tree is the fifth try of run chip-x3;
the folds of its sixth try (commit 3484656) are not in this run.

Then ``flow/tools/flat_run.py all`` and ``negative`` on the final netlists
and SPEFs (the targets ``make flat-timing`` and ``make flat-negative``
run), and ``make chip-picture``. Not run on this build: sign-off of the
top (so no DRC, LVS, IR or sign-off timing of it), scan shift, four-state
on the netlist, final reports, hand-off views, the top-layer check and
cell counts.

Route: three rounds of the repair after routing (1 h 28 min), ending with
the flow's func slow setup at +0.009 ns and hold at +0.053 ns on the
extracted parasitics; the flow's own count of 27 slew and 21 capacitance
pins is the same as run chip-g9's.

Flat timing (ns)::

    PASS func  slow top       skew          clk_core   0.584  u_pool/u_bank2.u_sram/u_macro/A_CLK to u_pool/u_bank2.read_line[20]
    PASS func  slow generator skew          clk_core   0.005  11 sinks, insertion 1.244
    PASS func  slow generator island_paths  clk_core   0 pairs; 11 island registers, 64 paths within, 4 scan paths through lockup latches left out
    PASS func  slow top       crossing      clk_core>clk_d2  -0.485  worst u_rstgen.spill_clear_q to u_spill.spill_data[10]
    FAIL func  slow top       crossing      clk_d2>clk_core   0.530  122 pairs, 0.421 to 0.530, worst u_spill.done_toggle[0] to u_spill.spill_lines[12]
    PASS func  fast top       skew          clk_core   0.283;  crossings -0.271 and +0.272
    FAIL shift slow top       skew          clk_core   0.828  u_rstgen.u_d2_reset.stage1 to u_pool/u_bank2.read_line[20]
    PASS shift fast top       skew          clk_core   0.442
    PASS func  slow setup all 0.054 (top 0.054, boundary 0.061, partitions 0.446); hold all 0.104
    PASS func  fast hold  all 0.010 (top 0.102, boundary 0.195)

=============================================  =========  =========
figure (flat timing)                           chip-g7    chip-h1
=============================================  =========  =========
top clk_core skew, func slow / fast            0.943 /    0.584 /
                                               0.473      0.283
top clk_core skew, shift slow / fast           0.943 /    0.828 /
                                               0.473      0.442
generator skew, func slow                      3.280      0.005
island paths to other trees, func              33 pairs   0 pairs
top clk_d2 skew, func slow                     0.324      0.431
crossing clk_core to clk_d2, slow              +0.455     -0.485
crossing clk_d2 to clk_core, slow              -0.438     +0.530
top clk_core insertion, slow                   4.633      4.589
partition pins, clk_core behind clk_d4, north  0.121      0.124
flat setup top / boundary, func slow           +0.067 /   +0.054 /
                                               +0.147     +0.061
flat hold, func fast                           +0.010     +0.010
=============================================  =========  =========

What it decided: the island closes the generator's figures (0.005 ns, no
path to another tree), and the balance brings the top's clk_core tree
within the limit in func at both corners with margin. Two figures now
miss. In shift every clock is clk_core, so the top's group spans the
former clk_d2 sinks: u_rstgen.u_d2_reset.stage1 on the clk_d2 tree
arrives 0.828 ns before u_bank2's read registers. In func the clk_d2
tree arrives 0.530 ns before the spill unit's clk_core registers that its
registers feed (done_toggle into spill_lines; the crossing skew is the
capturing register's clock arrival minus the launching one's, and an
earlier text of this record had the direction reversed). Both come from the clk_d2 tree, whose own
skew is 0.431 ns and which the clock step matches to the top's clk_core
mean rather than to the registers it exchanges data with; the late end of
the top's clk_core tree (u_bank2's read registers, in the fold that run
chip-x3's sixth try removes) is the other half of the shift figure.

![chip-h1](chip-h1.png)
