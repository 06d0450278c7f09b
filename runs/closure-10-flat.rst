Closure 10: flat timing and clock figures per instance
======================================================

Both final netlists and SPEFs in OpenSTA, every partition instance, both
modes, slow and fast (``make flat-timing``), and capture (``make
flat-capture``). Worst slack by region (ns):

=========================  ==========  ==========  ==========  ==========
check                      chip-f8     chip-f9     chip-g2     limit
=========================  ==========  ==========  ==========  ==========
func slow setup, top       -0.041      +0.012      -0.046      0
func slow setup, bound.    -0.886      +0.013      +0.209      0
func fast hold, u_chan0    -0.116      -0.111      -0.007      0
func fast hold, top        -0.311      +0.090      +0.120      0
shift slow hold, top       -0.146      -0.159      +0.045      0
shift fast hold, top       -0.263      -0.120      +0.120      0
shift fast hold, chan0     -0.123      -0.105      -0.007      0
capture setup (slow)       --          --          +4.701      0
capture fast hold          --          --          -0.007      0
=========================  ==========  ==========  ==========  ==========

Clock figures, run chip-g2 (ns; limits 6.0 insertion, 0.8 skew, 0.5
crossing):

==========  =====  ===============  ==============  =====================
region      mode   insertion slow   skew slow/fast  crossing slow
==========  =====  ===============  ==============  =====================
u_chan0     func   4.114 / 3.932    0.223 / 0.100   d4>core 0.192
u_chan1     func   4.046 / 3.889    0.223 / 0.101   d4>core 0.168
u_chan2     func   4.115 / 3.934    0.223 / 0.100   d4>core 0.192
u_chan3     func   4.043 / 3.890    0.223 / 0.101   d4>core 0.164
top         func   4.906 (core)     1.306 / 0.945   core>d2 -0.471,
                                                    d2>core -0.116
generator   func   4.338            3.102 / 1.369   --
u_chan0     shift  4.266            0.376 / 0.118   one clock
top         shift  4.905            1.306 / 0.945   one clock
==========  =====  ===============  ==============  =====================

(insertion for the partitions as clk_core / clk_d4.)

Met: insertion everywhere, the partitions' skew and crossings in both
modes, the boundary in both modes, hold in the top in both modes. Open:
the top's clk_core skew and the generator's (closure 3), the top's func
setup at ``spill_data[8]``'s output (-0.046 ns flat, -0.100 ns at
sign-off), and -0.007 ns of fast hold at the SRAM write data inside
``u_chan0`` and ``u_chan2`` (closure 4).

The flat tool printed "-0.000 ns" for a miss under half a picosecond in
``u_chan1`` and took its own summary row as unparsed; its summary check
now counts the violating endpoints as well.

Runs chip-g3 to chip-g5
-----------------------

Worst slack by region (ns, flat timing):

=========================  ==========  ==========  ==========
check                      chip-g3     chip-x2     chip-g5
=========================  ==========  ==========  ==========
func slow setup, top       +0.130      +0.055      +0.078
func slow setup, bound.    +0.102      +0.071      +0.222
func fast hold, u_chan0    -0.021      -0.025      +0.010
func fast hold, top        +0.095      +0.033      +0.117
shift fast hold, chan0     -0.053      -0.107      +0.010
shift fast hold, top       +0.095      +0.033      +0.117
=========================  ==========  ==========  ==========

Run chip-x2 was built on run chan-f5's partition, run chip-g5 on run
chan-f7's, whose flow gives the ring paths their hold margin
(closure 4). Run chip-g5 is the first to meet flat setup and hold in
every region, both modes, both corners; its open figures are the top's
clk_core skew (0.934 ns) and the generator's (3.323 ns), closure 3.


Run chip-g7
-----------

The repair after routing on the extracted parasitics (closure 1) keeps
every region met:

=========================  ==========  ==========
check                      chip-g5     chip-g7
=========================  ==========  ==========
func slow setup, top       +0.078      +0.067
func slow setup, bound.    +0.222      +0.147
func fast hold, u_chan0    +0.010      +0.010
func fast hold, top        +0.117      +0.077
func fast hold, boundary   +0.130      +0.113
shift fast hold, chan0     +0.010      +0.010
capture slow setup, top    +4.644      +4.667
capture fast hold, chan0   +0.010      +0.010
=========================  ==========  ==========

Clock figures per instance (func, slow): partitions' clk_core insertion
4.159 to 4.204 ns and skew 0.223 ns, clk_d4 to clk_core crossings 0.181 to
0.232 ns; the top's clk_core skew 0.943 ns and the generator's 3.280 ns
(both open, closure 3); the top's clk_core to clk_d2 crossing +0.455 ns
and clk_d2 to clk_core -0.438 ns.
