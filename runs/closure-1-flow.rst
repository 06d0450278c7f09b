Closure 1: the flow's repair against sign-off's parasitics
==========================================================

Cause. The repair after routing extracted one nominal SPEF and read it
for both corners, while sign-off scales the kit's single rule set to
maximum RC at the slow corner and minimum RC at the fast one (capacitance
x 1.12 and x 0.88, resistance as it is). Run chip-f9's repair ended at
+0.012 ns where sign-off read -0.276 ns, and it left the rsp_data and
d4_rst_n drivers overloaded because it judged their nets by its own
figures. Its session timed func alone, with both corners loaded, so shift
hold and hold into the divided clocks were never repaired.

Fix (``flow/fce_chip/route_post.tcl``, runs chip-g1 and chip-g2):

- one SPEF per corner, scaled as sign-off scales, read with ``read_spef
  -corner``, so the repair and its driver buffering judge the extracted
  nets;
- after each extraction, sign-off's own SDC of each mode timed one corner
  per session on the same SPEFs, its worst slacks logged, and the data
  pins under the hold margin that the repair's session cannot see
  (shift, and func into clk_d2 and clk_d4) given delay cells in the next
  round, as far as their func setup allows;
- a second round with setup, hold and that hold report, since the first
  round's own cells opened new shift hold misses (-0.316 ns at
  ``u_ring_head.capture_pending`` in run chip-g2's first try).

A second mode inside the repair's session was tried first and dropped:
a scene defined after the session's start stopped ``set_layer_rc`` and
``estimate_parasitics`` on an assertion. The repair on the routed database
is the scripted ECO stage of the flow; a repair in a session of its own
was not tried again, since such a session could not route on (run
chip-f3, DRT-1010).

Flow's last figures against sign-off (run chip-g2, ns)::

    ECO 5_2_route_eco_out2 func slow: worst slack max -0.175, worst slack min 0.217
    ECO 5_2_route_eco_out2 func fast: worst slack max 0.759, worst slack min 0.085
    ECO 5_2_route_eco_out2 shift slow: worst slack max 4.625, worst slack min 0.094
    ECO 5_2_route_eco_out2 shift fast: worst slack max 5.996, worst slack min 0.085

=====  ======  ==========  ==============  ==========  ==============
mode   corner  flow setup  sign-off setup  flow hold   sign-off hold
=====  ======  ==========  ==============  ==========  ==============
func   slow    -0.175      -0.100          +0.217      +0.261
func   fast    +0.759      +0.741          +0.085      +0.127
shift  slow    +4.625      +4.631          +0.094      +0.149
shift  fast    +5.996      +5.960          +0.085      +0.127
=====  ======  ==========  ==============  ==========  ==============

Before and after (sign-off, slow corner unless stated):

====================================  ==============  ==============
item                                  run chip-f9     run chip-g2
====================================  ==============  ==============
flow's last setup against sign-off    +0.012 / -0.276 -0.175 / -0.100
func setup                            -0.276          -0.100
recovery                              -0.281          met
shift hold slow / typ / fast          -0.111 / -0.090 / -0.084   met
pins over slew / capacitance          10 / 6          0 / 0
====================================  ==============  ==============

The flow's per-mode figures come within 50 ps of sign-off's at six of
the eight points and miss it at two, both on the safe side: func slow
setup (75 ps) and shift slow hold (55 ps).
They are read on the repair's last extraction, ahead of the final fill
and report, and the generator's paths into the dividers, where the two
differ most, are not examined yet. What is left at sign-off: the func
slow miss in the clock generator (``reset_age[6]`` into ``div4_q``,
-0.084 ns, closure 3) and the spill output (-0.100 ns).

Run chip-g7: every round on the extracted parasitics
----------------------------------------------------

Cause of the -0.188 ns left in runs chip-g5 and chip-g8. After the first
round the resizer refused the parasitics read from the SPEF (EST-0104:
its set of nets changed since the last estimate was not empty, since with
SPEF nets it keeps its database callbacks on through the round's
legalization and routing), the flow caught it with a placement estimate
of every net, and the second round judged every net by that estimate
(+0.187 ns where its extraction read -0.337 ns).

Fix (``flow/fce_chip/route_post.tcl``, commit e093e90, four tries in
``runs/chip-g7.rst``): at each round's start, once the incremental route
has begun, a placement estimate of every net empties that set, the last
extraction is read again per corner and replaces the estimate on every
routed net, and setup repair keeps every buffer (three tries in which it
removed 4 buffers stopped on signal 11 after legalization). A third round
runs while the extraction after a round still misses.

Flow's last figures against sign-off (run chip-g7, ns)::

    ECO 5_2_route_eco_out3 func slow: worst slack max 0.021, worst slack min 0.269
    ECO 5_2_route_eco_out3 func fast: worst slack max 0.785, worst slack min 0.050
    ECO 5_2_route_eco_out3 shift slow: worst slack max 4.575, worst slack min 0.269
    ECO 5_2_route_eco_out3 shift fast: worst slack max 5.901, worst slack min 0.050

=====  ======  ==========  ==============  ==========  ==============
mode   corner  flow setup  sign-off setup  flow hold   sign-off hold
=====  ======  ==========  ==============  ==========  ==============
func   slow    +0.021      +0.026          +0.269      +0.283
func   fast    +0.785      +0.773          +0.050      +0.074
shift  slow    +4.575      +4.580          +0.269      +0.283
shift  fast    +5.901      +5.848          +0.050      +0.074
=====  ======  ==========  ==============  ==========  ==============

Seven of the eight points lie within 50 ps of sign-off's; shift fast
setup lies 53 ps above it, with 5.8 ns of slack. At func slow setup, the
point that decides, the two differ by 5 ps (run chip-g5: 149 ps).

====================================  ==============  ==============
item                                  run chip-g5     run chip-g7
====================================  ==============  ==============
flow's last setup against sign-off    -0.337 / -0.188 +0.021 / +0.026
sign-off func setup, slow             -0.188          +0.026
sign-off hold, fast                   +0.140          +0.074
rounds on extracted parasitics        1 of 2          3 of 3
====================================  ==============  ==============
