chip-g6: a third round of the repair after routing (stopped)
============================================================

Run chip-g5's build from its global route, copied to a folder of its own,
with the repair after routing allowed a third round while the extraction
after a round still misses (commit bb4731c). The first two rounds
repeated run chip-g5's to the picosecond::

    ECO 5_2_route_eco_out func slow: worst slack max -0.331, worst slack min 0.328
    ECO 5_2_route_eco_out2 func slow: worst slack max -0.337, worst slack min 0.328

The third round stopped at its start, with no driver to buffer, when
design repair met the parasitics read from the second round's
extraction::

    Overloaded drivers buffered: 0
    [ERROR EST-0104] inconsistent parasitics state
    Error: detail_route.tcl, 73 EST-0104

What it showed: after the first round, ``insert_buffer`` refuses the
parasitics read from the SPEF (EST-0104, caught since run chip-g1), the
session goes on with the placement estimate, and the second round's
repair judges every net by that estimate: it ended at +0.187 ns where its
extraction read -0.337 ns (u_pool/u_bank0's A_DIN[26], behind a nand4_1
on 130 fF of routed wire; sign-off -0.188 ns). A round that repairs on
the extracted parasitics after the first needs the session's parasitics
state brought back to a state the resizer accepts, or the repair in a
session of its own (which could not route on in run chip-f3). The third
round was reverted (commit d8460f8); run chip-g5 stands.
