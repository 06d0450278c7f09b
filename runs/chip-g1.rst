chip-g1: repair after routing against sign-off's parasitics, per mode and corner
================================================================================

Both levels from synthesis in a build folder of their own, flow at commit
533178f of the closure branch (8 threads a stage), through the repair
after detailed routing. The run stopped in the repair's second round and
gave no final database; what it decided is below. Run chip-g2 carries the
same changes with the stop mended.

What changed since run chip-f9, and why:

- Repair after routing (``route_post.tcl``): the routed database is
  extracted once per corner, nominal RC scaled to sign-off's maximum RC
  (capacitance x 1.12) for slow and minimum RC (x 0.88) for fast, and read
  with ``read_spef -corner``. Run chip-f9 read one nominal SPEF for both
  corners and ended at +0.012 ns where sign-off read -0.276 ns.
- After each extraction, sign-off's SDC of each mode is timed in sessions
  of their own, one corner each, on the same SPEFs. Their worst slacks go
  to the log, and every data pin under the hold margin that the repair's
  own session does not time (shift, and func into clk_d2 and clk_d4) gets
  delay cells in the next round. A second mode inside the repair session
  was tried first: a scene defined after the session's start stopped
  ``set_layer_rc`` and ``estimate_parasitics`` on an assertion.
- The first round now starts with the overloaded drivers (their net
  judged on the extracted SPEF), and SRAM, partition and input pad outputs
  are buffered too; only a net with a chip pin is left.
- Placement: a buf_16 in front of every input pad whose loads spread
  over 300 um (34 pads; ``test_mode`` 3,704 um, ``scan_en`` 4,006 um).
- Clock step: a clock repair buffer of the tree builder whose loads are
  all register clock pins more than 150 um away moves to them
  (``wire4742``, 1,026 um, to ``u_pool/rsp_valid[3]``).
- Partition: a pin-to-pin budget of 0.15 ns between ``clk_core`` and
  ``clk_d4`` added to both crossings' uncertainty (``fce_chan.sdc``).
- Every stage runs on 8 threads (``FLOW_THREADS``).

Repair after routing, by the new per-mode, per-corner timing (ns)::

    ECO 5_2_route_eco_in func slow: worst slack max -1.572, worst slack min 0.215
    ECO 5_2_route_eco_in func fast: worst slack max 0.759, worst slack min 0.063
    ECO 5_2_route_eco_in shift slow: worst slack max 3.844, worst slack min -0.039
    ECO 5_2_route_eco_in shift fast: worst slack max 6.037, worst slack min -0.135
    Overloaded drivers buffered: 49
    Hold report: u_chan3/ring_upd (shift, -0.135 ns) 1 cells
    Hold report: u_ring_head.u_ack_sync.stage1$_DFF_P_/D (shift, 0.039 ns) 1 cells
    ECO 5_2_route_eco_out func slow: worst slack max -0.101, worst slack min 0.205
    ECO 5_2_route_eco_out func fast: worst slack max 0.759, worst slack min 0.059
    ECO 5_2_route_eco_out shift slow: worst slack max 4.656, worst slack min 0.205
    ECO 5_2_route_eco_out shift fast: worst slack max 6.031, worst slack min 0.039
    ECO after the first round and routing: worst slack max -0.092 (both corners in the repair's session)

The repair's own session (-0.092 ns) and the single-corner timing of
sign-off's SDC (-0.101 ns) now agree within 10 ps at the slow corner.
The first round took shift hold from -0.135 ns to +0.039 ns with six
delay cells, and left setup at -0.101 ns on the pool's rsp_data paths to
u_chan3. The second round then stopped (``EST-0104``, inconsistent
parasitics state) when it inserted its first driver buffer; the first
round had inserted 49 on the same kind of state. Nothing after that ran:
no final database, GDS or sign-off.
