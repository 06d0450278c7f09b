chip-g3: the pool's registers kept in the top strip
===================================================

Run chip-g2's build copied into a folder of its own and run again from
placement with one change, the flow's ORFS steps called directly (8
threads), then ``signoff run signoff/fce_chip.toml --only
slack,clocks,electrical,routing``. The full sign-off of this run was
started at landing and had not ended (its DRC takes about an hour).

Cause. In run chip-g2 placement pulled three of the pool's registers
(``rsp_valid[1]``, ``rsp_valid[3]``, ``g_port[1].u_buffer.credit``) into
the channels of the array, towards the partition pins they drive. Their
clock then crossed up to 1,400 um: sign-off read 939 ps of clock slew at
``rsp_valid[3]`` (typical), flat timing 1.306 ns of clk_core skew in the
top, and the long clock wire also cost the top's setup.

Fix (``global_place_post.tcl``): after global placement every register of
the pool below the array's north edge goes back into the top strip at the
same x; the long wire then carries its data, which the repair buffers.

::

    Pool register u_pool/rsp_valid\[1\]$_DFF_PN0_ moved 1067 um north into the strip.
    Pool register u_pool/rsp_valid\[3\]$_DFF_PN0_ moved 1051 um north into the strip.
    Pool registers moved into the strip: 3
    ECO 5_2_route_eco_out2 func slow: worst slack max -0.116, worst slack min 0.251
    Hold below 0.050 ns by mode and corner after 5_2_route_eco_out2: 0 pins

Sign-off, the four items (pending rows of run chip-g2 still in place)::

    FAIL  slack        39 of 40: nothing fails under the pending row fce_chip:slack
    PASS  electrical   19 of 19 items passed
    FAIL  clocks       19 of 20: nothing fails under the pending row fce_chip:clocks
    OPEN  routing      5 of 6 (the bond pads' TopMetal2 shapes)

The slack and clocks rows are removed.

================================  ==========================  ==========================
sign-off (ns)                     chip-g2                     chip-g3
================================  ==========================  ==========================
func setup slow / typ / fast      -0.100 / +0.449 / +0.741    +0.002 / +0.556 / +0.794
func hold slow / typ / fast       +0.261 / +0.184 / +0.127    +0.291 / +0.220 / +0.084
shift setup slow                  +4.631                      +4.590
shift hold slow / typ / fast      +0.149 / +0.184 / +0.127    +0.291 / +0.220 / +0.084
clock slew, typical               939 ps                      within 150 ps
pins over slew / capacitance      0 / 0                       0 / 0
================================  ==========================  ==========================

The generator's path into ``div4_q`` (-0.084 ns in run chip-g2) and the
spill output (-0.100 ns) both pass here; the generator's skew itself is
unchanged (closure 3). Not run on this build: DRC, LVS, IR and the other
sign-off items, and the release run.
