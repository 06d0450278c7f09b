Closure 5: hold in shift and into the divided clocks
====================================================

Cause. The flow's sessions time func alone with both corners loaded. Shift
paths got hold repair only where func timed them too, and with both
corners loaded a divided clock keeps the slow latency up to its divider
at the fast corner, so the flow's SDC takes hold into clk_d2 and clk_d4
out of its repairs. Sign-off read shift hold at -0.111 / -0.090 / -0.084
ns (slow, typical, fast) at ``u_ring_head.u_ack_sync.stage1`` in the
rebuild of run chip-f9.

Fix. After each extraction in the repair after routing, sign-off's SDC of
each mode is timed one corner per session, and the pins under the hold
margin that the repair's own session does not time (every shift pin,
and func pins into the divided clocks) get delay cells in the next round
(closure 1). A probe on run chip-f9's tree first tried a second mode and
scenes inside the repair's session: one call of hold repair then mended
the ring head, but scenes added after the session's start stop the wire
estimate, so the flow uses separate sessions.

Report lines (run chip-g2)::

    Hold report: u_chan2/ring_en (shift, -0.004 ns) 1 cells
    Hold report: u_ring_head.u_ack_sync.stage1$_DFF_P_/D (shift, 0.045 ns) 1 cells
    shift u_ring_head.capture_pending$_SDFFE_PN0P_/D -0.316 ns   (after the first round)
    Hold below 0.050 ns by mode and corner after 5_2_route_eco_out2: 0 pins

=======================================  ====================  ==========
figure                                   chip-f9               chip-g2
=======================================  ====================  ==========
sign-off shift hold slow / typ / fast    -0.111/-0.090/-0.084  +0.149/+0.184/+0.127
sign-off func hold slow / typ / fast     met                   +0.261/+0.184/+0.127
flat shift hold in the top (slow)        -0.159                +0.045
=======================================  ====================  ==========

Hold into clk_d2 and clk_d4 is now judged one corner at a time in the
flow as well; no pin into a divided clock fell under the margin in run
chip-g2, so no cell went in for it.
