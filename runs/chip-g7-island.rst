chip-g7-island: the generator's island check on run chip-g7's netlists
======================================================================

The flat clock check now holds the clock generator's registers apart from
the other trees by their timed paths, where it had held them by their skew
with the top's registers. Run once on run chip-g7's final netlists and
SPEFs (the build of run chip-g9, byte for byte the same), which are older
than the island: there the spill outputs' clear and a twelve-stage reset
age on core_sync_rst_n still sit in the generator. The check must fail on
them. Four sessions, func and shift at the slow and fast corners, 96 s on
four threads; the build folder was only read::

    BUILD=/work/main/build python3 flow/tools/flat_run.py clocks --jobs 4 \
      --out /var/cache/vc-out/island-g7/clocks

The island is every register of u_clkgen, 15 on this netlist (div2_q,
div4_q, reset_age[11:0], spill_clear_q). Func fails at both corners on 33
register pairs, 20 out of the island and 13 into it; shift passes::

    FAIL func  slow generator island_paths  clk_core  33 pairs  33 register pairs (20 out of the
      island, 13 into it); 15 island registers, 68 paths within; 4 scan paths through lockup
      latches left out; ports none; ...
    generator island out  u_clkgen.spill_clear_q$_DFF_P_ -> u_spill.spill_valid$_DFF_PN0_ (recovery, removal)
    generator island into  u_rstgen.u_core_sync.q$_DFF_P_ -> u_clkgen.reset_age[0]$_DFF_P_ (hold, setup)
    generator island into  u_rstgen.u_core_sync.q$_DFF_P_ -> u_clkgen.spill_clear_q$_DFF_P_ (hold, setup)
    PASS shift slow generator island_paths  clk_core   0 pairs  0 register pairs (0 out of the
      island, 0 into it); 15 island registers, 44 paths within; 4 scan paths through lockup
      latches left out; ports none

Out of the island: spill_clear_q's recovery and removal at the 20 spill
registers it clears (spill_data[15:0], spill_valid, beat[1:0],
line_active). Into it: setup and hold from the core_sync_rst_n
synchronizer to the twelve reset age stages and to spill_clear_q. Shift
holds test_mode high, which makes both the clear and core_sync_rst_n
constant, so the same netlist has no such path there. The generator's
scan chain enters through scan_lockup_0 and leaves through lockup
latches; those 4 paths are left out. In the same sessions the generator's
own skew is 3.280 ns slow and 1.434 ns fast, and the top's clk_core skew
0.943 ns slow.

The spoiled case clock_island_join adds a flop on the top's clk_core tree,
fed from div4_q. Run alone on this netlist (func, slow) it adds one pair,
``u_clkgen.div4_q$_SDFFE_PP0N_ -> island_join_spoil (hold, setup)``, for
34 in all. In ``flat_run.py negative`` it fails as it must on this build,
since the untouched design already fails the same way; the other four
cases pass::

    FAIL negative clock_island_join: the untouched design already fails this way
    4 passed, 1 failed

Not checked: no netlist with the island has been built yet, so the check
has not yet been seen to pass on one, and the case has not been seen to
be rejected for its own reason. OpenSTA's inferred clock gating checks
stay off, so a path from the island to a gate on another tree's clock is
not counted.
