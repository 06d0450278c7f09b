Dezful-FCE interface
====================

This page gives what the tester and the board see of Dezful-FCE: its pins,
their timing, the fail and spill protocols, the register ring, and the
outcome wherever two requests meet or a reset falls into traffic. The
behaviour behind them is in *Dezful-FCE specification*.

Chip pins
---------

==================== ==== ====== ======== =========================================
pin                  dir  width  edge     timing
==================== ==== ====== ======== =========================================
clk_core             in   1      west, S  140 MHz; 25 MHz in ``shift``
fail0_data           in   10     west     12 ns max, 2 ns min after ``fmt_clk_w``
fail0_frame          in   1      west     same
fail1_data           in   10     west     same
fail1_frame          in   1      west     same
fmt_clk_w            out  1      west     ``clk_d4`` forwarded
fail2_data           in   10     east     12 ns max, 2 ns min after ``fmt_clk_e``
fail2_frame          in   1      east     same
fail3_data           in   10     east     same
fail3_frame          in   1      east     same
fmt_clk_e            out  1      east     ``clk_d4`` forwarded
spill_data           out  16     north    5.7 ns max, -2.0 ns min to ``spill_clk``
spill_valid          out  1      north    same
spill_clk            out  1      north    ``clk_d2`` forwarded, inverted
rclk                 in   1      south    20 MHz, asynchronous
ring_rst_n           in   1      south    asynchronous, low at least 4 ``rclk``
ring_en              in   1      south    20 ns against ``rclk``
ring_upd             in   1      south    20 ns against ``rclk``
ring_in              in   1      south    20 ns against ``rclk``
ring_out             out  1      south    20 ns against ``rclk``
rst_n                in   1      south    asynchronous, low at least 4 ``clk_core``
test_mode            in   1      south    static
scan_en              in   1      south    20 ns against ``clk_core`` in ``shift``
scan_in              in   6      south    same
scan_out             out  6      south    same
==================== ==== ====== ======== =========================================

The board is taken as a 5 pF load on each output and a driver no stronger
than ``sg13g2_buf_4`` on each input. The order of the pads on each edge is
given in the specification under Floorplan, Pads.

Scan chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 3
are those of ``u_chan0`` to ``u_chan3``, and chains 4 and 5 are the top's.
In ``func`` (``test_mode`` low) the partitions' chain outputs,
``scan_out[3:0]``, read 0. In ``test_mode`` ``ring_rst_n`` has no effect,
and ``rst_n`` must be held high, because it still clears the flops of the
reset synchronizers, which lie on the top's chains.

Fail port
---------

The formatter launches on the rising edge of ``fmt_clk_*`` and the chip
samples on the next one. A record is four beats with ``failN_frame`` high
in the first, so a channel takes at most one record every four ``fmt_clk``
cycles. See the record format in the specification.

======================================= ===================================
input                                   outcome
======================================= ===================================
four beats, frame only in the first     record accepted, or dropped when
                                        the queue is full
frame high in beat 1, 2 or 3            frame error counted, partial record
                                        dropped, this beat starts a record
frame low with no record open           idle
record begun while the receive domain   lost, nothing counted
is in reset
record completed during the bucket      refused and counted
clear or with ``enable`` low
======================================= ===================================

Every record that the receive domain assembles is counted exactly once, as
accepted, dropped or refused. When the queue is full and ``enable`` is
low, the record is refused. The first record accepted after ``rst_n`` is
given under Resets.

Spill port
----------

``spill_data`` and ``spill_valid`` change on the rising edge of ``clk_d2``
and the tester samples them on the rising edge of ``spill_clk``, half a
``clk_d2`` period later. A line is four consecutive beats with
``spill_valid`` high, most significant beat first. Lines may follow back to
back, so the tester counts beats in groups of four from the rising edge of
``spill_valid``. ``rst_n`` can end a line early; ``spill_valid`` then falls
on a ``clk_d2`` launch edge after a whole beat, and the tester discards a
group of fewer than four beats. The port carries one line per four
``spill_clk`` cycles for the whole chip.

A line leaves for one of three reasons, given in its word:

* 0, chain full: a record missed a chain at its limit, and the chain's
  head (its oldest line) leaves,
* 1, pool empty: a record missed a chain below its limit while the pool
  had no line, and the head leaves,
* 2, drain: the line was stored when the drain reached its bucket.

Lines of all channels share the port in the order in which the pool grants
their evictions. The lines of one bucket leave oldest first. A drain sends
each channel's buckets in order from 0 to 511, each chain head first. A
bucket line may leave after the bucket line of the next bucket with lines,
never after those of two later ones, and a chain's pool lines may leave
after lines of later buckets. Other lines of the channel (reasons 0 and 1)
and of other channels may come between them.
A row and column can appear in several lines over time, because a record
for an address that has left starts a new line, so the tester merges lines
of one address by OR of their masks and sum of their counts. A count of
255 means 255 or more.

The spill FIFO holds 256 lines. When evictions come faster than the port,
the FIFO fills and the channels wait, and no line is lost. Records that
then find a full queue are dropped and counted (see Requests that meet).

Register ring
-------------

The ring is one shift register of 448 bits on ``rclk``, from ``ring_in``
through the top's segment (32 bits), ``u_chan1``, ``u_chan0``, ``u_chan2``
and ``u_chan3`` (104 bits each) to ``ring_out``. In each segment bits enter
at the highest position and leave from bit 0, so after a capture the first
bit on ``ring_out`` is bit 0 of ``u_chan3``. Shifting 448 bits reads the
whole ring and replaces it, and a bit shifted in at position ``k`` of the
sequence ends where the bit read out at position ``k`` came from.

========= ===============================
sequence  segment bits
========= ===============================
0-103     ``u_chan3``, bits 0 to 103
104-207   ``u_chan2``, bits 0 to 103
208-311   ``u_chan0``, bits 0 to 103
312-415   ``u_chan1``, bits 0 to 103
416-447   top, bits 0 to 31
========= ===============================

============ ========= ==================================================
ring_en      ring_upd  action on the rising edge of ``rclk``
============ ========= ==================================================
1            0         shift by one bit
0            1         update: each partition loads its held configuration
                       from bits 19:0 of its segment
1            1         capture: each segment starts a status capture; no
                       shift in this cycle
0            0         hold
============ ========= ==================================================

An update reaches ``clk_core`` through a toggle and a two-flop synchronizer
and loads the working configuration there within four ``clk_core`` cycles
of the ``rclk`` edge, one more if the synchronizer resolves late. The
held configuration is loaded on the update edge itself, so the ring may be
shifted again at once.

A capture freezes every counter of a segment in a ``clk_core`` snapshot
within three ``clk_core`` cycles of the synchronized request, and the ring
loads the snapshot into the status fields of every segment within six
``rclk`` cycles of the capture. The configuration fields are not changed by
a capture. If the tester shifts earlier, a segment holds its status load
off until the shifting stops, so the configuration fields stay in step
with the other segments and the status fields read the snapshot only after
that.

================================================ ===========================
rule                                             value
================================================ ===========================
spacing of updates                               at least 4 ``rclk`` cycles
wait after a capture before shifting             6 ``rclk`` cycles
spacing of captures                              at least 3 ``rclk`` cycles;
                                                 a closer second capture may
                                                 return the first snapshot
``ring_rst_n`` low                               at least 4 ``rclk`` cycles
                                                 with ``rclk`` running
first access after ``ring_rst_n`` rises          on the fourth ``rclk``
                                                 rising edge or later
``rclk`` stopped between accesses                allowed once the update or
                                                 capture edge has been
                                                 given; a capture's status
                                                 load waits for ``rclk``
update while ``rst_n`` is low                    lost; repeat it after the
                                                 release
ring contents at power-up                        undefined until
                                                 ``ring_rst_n`` has been
                                                 applied
================================================ ===========================

Partition segment
^^^^^^^^^^^^^^^^^

====== ============= ======= ==================================================
bits   field         reset   meaning
====== ============= ======= ==================================================
15:0   seed          0xFFFF  hash seed (configuration)
16     enable        1       accept records (configuration)
17     drain         0       an update with this bit set starts a drain
19:18  chain_limit   3       chain lines allowed, minus one
35:20  accepted      0       records pushed into the queue, wrapping
47:36  dropped       0       records lost to a full queue, wrapping
55:48  refused       0       records refused (disabled or clearing), wrapping
61:56  frame_errors  0       frame errors, wrapping
62     drain_done    0       the last drain has finished and its last line has
                             left the spill port
63     clear_done    0       the bucket clear after reset has finished
87:64  busy_cycles   0       ``clk_core`` cycles with a record in the lookup,
                             wrapping
103:88 processed     0       records finished by the lookup, wrapping
====== ============= ======= ==================================================

The reset column gives the shift register after ``ring_rst_n`` and the
held and working configuration after their resets. The counters and both
flags reset with ``rst_n``, and the ring shows them at the next capture.
After ``ring_rst_n`` the status fields read zero until a capture. A
segment whose configuration bits are shifted without an update keeps
working with its held configuration.

Every update loads all four configuration fields. An update with the drain
bit set starts a drain. A drain runs until it sets ``drain_done``, and a
drain command before then is ignored, while the other fields still load.
To change the other fields without starting a drain, the tester shifts in
the drain bit as 0. The tester reads the end of a drain by repeated
captures until ``drain_done`` reads 1. A capture made on any ``rclk`` edge
after the update reads ``drain_done`` as 0 until that drain has finished.

The counters hold these relations, counted modulo their widths:

* accepted, dropped and refused add up to the records that the receive
  domain assembled,
* processed equals accepted once the lookup is idle,
* busy_cycles over processed is the mean time that a record spends in
  the lookup, in ``clk_core`` cycles, which bench run ``test=workload``
  reports for the worst channel as ``FIGURE cycles_per_record``. Where
  records overlap in the lookup it reads less than that time, down to the
  spacing of their arrivals, so at full rate it shows only whether the
  lookup keeps up. It differs from the service in the specification
  (Service and queue depth, Service cycles), which counts records back to
  back.

Top segment
^^^^^^^^^^^

====== =============== ======= =============================================
bits   field           reset   meaning
====== =============== ======= =============================================
15:0   spill_lines     0       lines sent on the spill port, wrapping
26:16  pool_in_use     0       pool lines allocated and not freed
27     fifo_full_seen  0       the spill FIFO has been full since reset
28     pool_empty_seen 0       ``pool_empty`` has been high since reset
31:29  metal_rev       0       metal revision, 0 in this release
====== =============== ======= =============================================

The top's segment has no configuration, and an update does not change it.
A capture loads ``metal_rev`` along with the status. Its value comes from
tie cells, so a metal-only revision of the chip can change it.
Pool lines are freed only by a drain, so ``pool_in_use`` reads 0 after every
channel has drained and stays at 1,024 once the pool has run out until
then.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one address or
one resource. Where the order is free, each order gives a correct result,
and the table says what the tester may see.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - records of one channel for one bucket, at any spacing
     - The same result as processing them one at a time in arrival order:
       every merge is counted, no line is lost or held twice, and the
       lines of one bucket leave the spill port oldest first. A record
       waits while its bucket is being walked, and the records behind it
       wait too.
   * - records of one channel for one bucket bank, at any spacing
     - No effect on the result, and no merge is lost.
   * - records of one channel for different buckets
     - The stored lines are those of processing in arrival order. Their
       evicted lines may leave in a different order from the records,
       because two records can walk at once.
   * - two channels take a pool line in one cycle
     - The pool hands out one line per cycle for the chip. One channel
       takes it and the other takes the next line a cycle or more later,
       and which goes first is free. Seen only in ``pool_in_use``.
   * - channels take pool lines as the pool runs out
     - The last lines go to the requests granted first, in a free order.
       Every request waiting while the pool is empty is answered with the
       empty flag, and its record evicts the chain's head with reason 1.
       ``pool_empty_seen`` is set.
   * - two channels free pool lines in one cycle (drains)
     - One line is freed per cycle for the chip, and the turn passes
       among the channels that are freeing. Only the drains' duration is
       affected.
   * - one line freed and another taken in one cycle
     - A line being freed is never handed out in the same cycle. It can be
       handed out to a request granted two cycles after the free at the
       earliest.
   * - evictions of several channels in one cycle
     - One per cycle, in round-robin order among the channels with an
       eviction waiting. Their lines interleave on the spill port in that
       order.
   * - eviction against a full spill FIFO
     - The eviction waits in the pool with the channel's later pool
       requests, and no line is lost. ``fifo_full_seen`` is set. The
       channel's walk slots stop once its four pool credits are out. When
       both slots wait, no record issues and the queue fills, and records
       that find it full are dropped and counted.
   * - drain against arriving records
     - Records received before the update are finished before the bucket
       walk. A later record whose bucket has not been drained is spilled
       by the drain with reason 2, one whose bucket has been drained stays
       stored, and one whose bucket is being drained waits and then stays
       stored. ``drain_done`` also waits for the channel's other lines in
       the spill path, so a stream of evicting records can hold it off.
   * - update against traffic
     - The working configuration changes between two records. Records
       that move from the queue into the lookup from about four
       ``clk_core`` cycles after the update edge use the new seed, and
       which record is the first is free within that window. A record
       whose arrival is seen after ``enable`` has gone low is refused,
       while accepted records are processed. A new chain limit applies at
       the next walk, and longer stored chains keep their length and
       rotate. A new seed sends later records of stored addresses to other
       buckets, where they start new lines, so the tester changes the seed
       only with an empty store (after a drain or ``rst_n``).
   * - capture against traffic
     - Each segment's counters come from one ``clk_core`` cycle, and the
       cycles of different segments may differ by one. An event in the
       cycle of the snapshot is counted in this capture or in the next.
   * - update or capture while ``rst_n`` is low
     - The update is lost (the held configuration changes, the working
       configuration stays at its reset values). A capture reads every
       counter and both flags as zero.

Resets
------

``rst_n`` alone
^^^^^^^^^^^^^^^

``rst_n`` in mid-traffic clears the channels, the pool and the spill FIFO.
What the tester sees:

* Lines still stored in the chip, and lines waiting in the spill FIFO, are
  lost without being sent. A drain before ``rst_n`` keeps them.
* ``spill_valid`` falls on the first ``clk_d2`` launch edge after the reset
  has passed the reset generator's synchronizer, within four ``clk_core``
  cycles of the fall of ``rst_n``, and a line in progress is cut after a
  whole beat.
* ``fmt_clk_w``, ``fmt_clk_e`` and ``spill_clk`` run on for up to ten
  ``clk_core`` cycles, then stop at the end of a whole ``fmt_clk`` period,
  ``fmt_clk`` low and ``spill_clk`` high, until the chip leaves reset.
  This holds when ``rst_n`` is low for at least eight ``clk_core`` cycles.
  A shorter pulse may leave them running with their phase unchanged.
* Records begun while the receive domain is in reset are lost and not
  counted, and records completed during the bucket clear are refused and
  counted.
* The counters read zero at the next capture, and ``clear_done`` reads 1
  once the clear has ended. The working configuration returns to its
  reset values (seed 0xFFFF, enable 1, chain limit 4 lines), while the
  ring keeps its contents and its held configuration, so the tester
  repeats its update. No update fires by itself.

Let E0 be the ``clk_core`` edge on which the chip leaves reset, the second
rising edge at which the reset generator samples ``rst_n`` high. The
bucket clear ends on the 256th edge after E0. A record is accepted when
the chip registers its fourth beat on a ``clk_d4`` edge at least 252
``clk_core`` cycles after E0, and it then reaches the queue one
``clk_d4`` period later, after the clear. A record whose fourth beat is
registered earlier is refused.

When the dividers have stopped, they restart on the second edge after E0,
where ``fmt_clk`` rises for the first time. Counting that rising edge as
``fmt_clk`` edge 1, edge n comes 4n - 2 ``clk_core`` cycles after E0, and
the chip registers on edge n the beat launched on edge n - 1.

========================================== ================================
the chip registers                         outcome
========================================== ================================
beat 0 on ``fmt_clk`` edge 2 or earlier    lost, nothing counted
beat 3 on edges 6 to 63                    refused and counted
beat 3 on edge 64 or later                 accepted, or dropped when the
                                           queue is full
========================================== ================================

The clock generator samples ``rst_n`` for the dividers with a synchronizer
of its own, on a different clock leaf from the reset generator's, so in
silicon the two can see an edge of ``rst_n`` one ``clk_core`` cycle apart,
in either order. At the release ``fmt_clk`` edge n then comes 4n - 3 or
4n - 1 cycles after E0. The table holds in every case, because edge 64
comes at least 253 cycles after E0 and edge 63 at most 251. At the fall
the dividers still run for at least three cycles after the reset
generator's synchronizer has fallen, so ``spill_valid`` falls and the
forwarded clocks stop as described above. Nothing else changes at the
pins, since the spill outputs are zero and the spill FIFO is empty when
the dividers restart.

Bench run ``test=reset`` sends a record on every fourth edge and checks
that records completed up to edge 63 are refused and records from edge 64
are accepted, at power-up and after ``rst_n`` alone in mid-traffic. It
counts ``fmt_clk`` edges from the release of ``rst_n``, because the number
of edges before the first reset depends on the dividers' power-on state.

``ring_rst_n`` alone
^^^^^^^^^^^^^^^^^^^^

``ring_rst_n`` in mid-traffic changes nothing at the fail and spill pins.
The working configuration, the counters, a running drain and the bucket
clear go on, and no update fires at the release. The ring's shift register
takes the reset column of the segment tables (configuration fields at
their reset values, status fields zero), the held configuration takes its
reset values, and a capture in progress is abandoned. An update made at
least one ``rclk`` cycle before ``ring_rst_n`` falls always takes effect,
and one made on the last ``rclk`` edge before it may or may not. The ring
leaves reset on the third ``rclk`` rising edge after ``ring_rst_n`` rises,
or the fourth, and ignores ``ring_en`` and ``ring_upd`` before it.

Power-up
^^^^^^^^

At power-up the tester applies both resets. The ring's contents are
undefined until ``ring_rst_n`` has been applied with ``rclk`` running.
``rst_n`` acts as above, and because the working configuration takes its
reset values, records are accepted after the bucket clear without any
ring access, by the rule above. The dividers and the spill outputs start
in an unknown state, and the dividers may stop before ``clk_d2`` has
clocked the spill outputs. The chip therefore clears ``spill_valid`` and
``spill_data`` asynchronously twelve cycles into the reset as the reset
generator's synchronizer counts it, about 15 ``clk_core`` cycles after
``rst_n`` falls, so at power-up the tester holds ``rst_n`` low for at
least 16 ``clk_core`` cycles. After a session in ``shift`` the tester
applies both resets again before functional use.

Partition ports
---------------

================== ==== ===== ========= =======================================
port               dir  width clock     meaning
================== ==== ===== ========= =======================================
clk_core           in   1               core clock
clk_d4             in   1               receive clock
rclk               in   1               ring clock
core_rst_n         in   1     clk_core  core reset, asynchronous assert
d4_rst_n           in   1     clk_d4    receive reset, asynchronous assert
ring_rst_n         in   1     rclk      ring reset, synchronous
ring_core_rst_n    in   1     clk_core  ring reset in ``clk_core``, synchronous
fail_data          in   10    clk_d4    from the channel's pads
fail_frame         in   1     clk_d4    from the channel's pad
req_valid          out  1     clk_core  pool request
req_op             out  3     clk_core  operation code
req_addr           out  10    clk_core  pool line
req_data           out  64    clk_core  line or fields
req_credit         in   1     clk_core  one request slot returned
rsp_valid          in   1     clk_core  response in request order
rsp_data           in   64    clk_core  line, or address and empty flag
pool_empty         in   1     clk_core  no line left to allocate
spill_busy         in   1     clk_core  a line of this port is still in the
                                        spill path
ring_en            in   1     rclk      shift
ring_upd           in   1     rclk      update or capture
ring_in            in   1     rclk      serial in
ring_out           out  1     rclk      serial out
test_mode          in   1     static    test mode, not used inside
scan_en            in   1               scan enable, clock gate test enable
scan_in            in   1               chain input
scan_out           out  1               chain output
================== ==== ===== ========= =======================================

A request is valid for one cycle, and the partition sends one only while
it holds a credit. The operation codes, the fields that each write
changes, the responses and their order are given in the specification
under Overflow pool.
