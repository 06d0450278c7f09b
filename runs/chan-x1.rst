chan-x1: flat against hierarchical synthesis
============================================

The partition is synthesized with its larger modules kept
(``SYNTH_HIERARCHICAL`` = 1, modules above 2,000 NAND2 equivalents:
``chan_lookup``, the two ``chan_slot`` copies and ``chan_queue``). We ran the
same RTL and flow flat to see whether the kept boundaries cost timing, since
ABC then cannot optimize across them. Both runs had the same synthesis key,
so only ``SYNTH_HIERARCHICAL`` differed.

============================ ============== ==============
                             hierarchical   flat
============================ ============== ==============
synthesis cells              16,580         16,878
placed standard cells        17,805         17,679
buffers                      2,151          2,191
utilization                  54.9%          54.8%
clk_core setup (ns)          +0.809         +0.753
clk_d4 setup (ns)            +7.592         +7.158
rclk setup (ns)              +5.879         +5.996
============================ ============== ==============

The worst paths of both end in the lookup (the slot's ``known`` flags into
``u_port.credits`` and ``u_lookup.owner``), with 18 and 15 cells. Flat
synthesis gave 1.8% more cells after synthesis, 0.7% fewer after placement
and 56 ps less slack, so we keep the hierarchy, which also keeps the module
names that the reports and any fence rely on.

Slack is the placement estimate with ideal clocks at the slow corner.
