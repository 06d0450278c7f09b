chip-g8: the top of run chip-g5 rebuilt
=======================================

The top's flow of commit 3e2bee1 (the repair after routing of run
chip-g5), on run chan-f8's partition, from run chip-g7's global route:
synthesis to global route by ``make chip-signoff-gds`` in an empty build
folder, then the detailed route, fill, final report and GDS as a flow
variant of its own (``FLOW_VARIANT=g5``, the same ORFS steps and settings,
8 threads), the seal ring and fill by ``flow/fce_chip/finish.sh``, and
``signoff run signoff/fce_chip.toml -D chip_results=...`` with
``--record`` and, beside it, with ``--release``; neither run was let
finish, and no figure of this run is in the sign-off record. It stands as the top of
the release while run chip-g7 tried the repair on extracted parasitics.

The layout repeats run chip-g5's: the repair's figures equal to the
picosecond, and the picture of the finished GDS is the same file
(``runs/chip-g5.png``, equal checksums)::

    ECO 5_2_route_eco_out func slow: worst slack max -0.331, worst slack min 0.328
    ECO 5_2_route_eco_out2 func slow: worst slack max -0.337, worst slack min 0.328

Sign-off (``--record``), stopped in its DRC item once run chip-g7's
fourth try passed setup (the DRC and release runs had run for 2 hours in
the density deck); 29 items had ended, all passing but these two::

    FAIL  slack        38 of 39 items passed, 118 s
            fail setup/func/slow_1p08V_125C: -0.18839 ns (at least 0), u_pool/u_bank3.read_line[4]$_DFF_P_/Q to u_pool/u_bank0.u_sram/u_macro/A_DIN[26]; 1 of 5082 endpoints miss, by 0.1884 ns in all
    OPEN  routing      5 of 6 items passed, 461 s
    PASS  lvs          25 of 25 items passed, 1494 s

Flat timing (``flow/tools/flat_run.py all`` on this variant's netlist and
SPEF): every region meets setup and hold in func and shift at both
corners (func slow setup top +0.078 ns, boundary +0.222 ns; fast hold
partitions +0.010 ns, top +0.117 ns, boundary +0.130 ns). Clock figures
fail where run chip-g5's did: the top's clk_core skew 0.934 ns and the
generator's 3.323 ns (slow). Scan capture (flat, capture constraints):
setup +4.644 ns slow, hold +0.010 ns fast. Scan shift of all six chains,
the scan description, the four-state check, the top-layer check and the
hand-off views with their read-back test pass on it; the final reports
were written, and their summary marks the same two clock skews.
