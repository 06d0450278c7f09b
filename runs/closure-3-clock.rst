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
