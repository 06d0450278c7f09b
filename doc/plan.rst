Dezful-FCE specification
========================

Dezful-FCE captures fail addresses for four memory-tester sites and keeps
them in compressed form. Each site's fail formatter sends 40-bit fail
records. A channel merges a record into a line that already holds its row
and column, keeps new addresses in hashed buckets with overflow chains in a
shared pool, and spills lines out of a 16-bit port when a chain is full,
when the pool is empty, or when the tester asks for a drain. The chip is
built in IHP SG13G2 with the kit's standard cells, I/O cells and SRAM
macros, and ``clk_core`` runs at 140 MHz (7.14 ns).

This document is the specification. What is seen at the pins and in the
ring is tabulated in *Dezful-FCE interface*, and the faults found in the
plan are in *Dezful-FCE design review*.

Levels and names
----------------

There are two hardened levels. ``fce_chan`` is the channel partition,
instantiated four times as ``u_chan0`` to ``u_chan3``. ``fce_chip`` is the
top with the overflow pool, the spill unit, the clock generator, the reset
synchronizers, the ring head and the pad ring.

=========== ================================== =========================
level       units                              memories
=========== ================================== =========================
fce_chan    chan_rx, chan_queue, chan_hash,     2 x RM_IHPSG13_1P_256x64
            chan_lookup, chan_port, chan_ring   (bucket banks)
fce_chip    pool, spill, clock generator,       4 x RM_IHPSG13_1P_256x64
            reset synchronizers, ring head,     (pool banks),
            pad ring                            2 x RM_IHPSG13_2P_256x32
                                                (spill FIFO)
=========== ================================== =========================

Every SRAM, clock gate, clock mux, clock buffer, synchronizer and pad is
instantiated through a wrapper module in ``rtl/`` (``sram_*``, ``clk_*``,
``sync_*``, ``pad_*``), so the rest of the RTL names no kit cell.

Formats
-------

Fail record
^^^^^^^^^^^

A record is 40 bits, ``{row[13:0], column[9:0], mask[15:0]}``, so row is
bits 39:26, column bits 25:16 and mask bits 15:0. It arrives on the
channel's ten ``failN_data`` pins in four ``clk_d4`` beats, most
significant first: beat 0 carries bits 39:30, beat 1 bits 29:20, beat 2
bits 19:10 and beat 3 bits 9:0. ``failN_frame`` is high in beat 0 and low in
beats 1 to 3. A channel therefore takes at most one record every four
``clk_d4`` cycles, which is 16 ``clk_core`` cycles.

Line
^^^^

Bucket lines and pool lines share one 64-bit layout.

======= ======== ==================================================
bits    field    meaning
======= ======== ==================================================
63      valid    line holds an address
62:49   row      row tag
48:39   column   column tag
38:23   mask     OR of the masks of every merged record
22:15   count    records merged, saturating at 255, 1 for a new line
14      lvalid   link valid
13:4    link     pool line that follows in the chain
3:0     spare    zero in stored lines; an EVICT request carries the
                 spill reason in bits 1:0
======= ======== ==================================================

Spill word
^^^^^^^^^^

The spill FIFO holds 64-bit words, and each leaves as four 16-bit beats,
most significant first (beat 0 is bits 63:48).

======= ========= ================================================
bits    field     meaning
======= ========= ================================================
63:62   channel   channel that owned the line
61:60   reason    0 chain full, 1 pool empty, 2 drain, 3 never sent
59:48   zero
47:40   count     the line's count
39:0    record    ``{row, column, mask}`` in the record's layout
======= ========= ================================================

Channel partition
-----------------

Receive (chan_rx, clk_d4)
^^^^^^^^^^^^^^^^^^^^^^^^^

The data and frame pins are registered at the partition's edge on every
rising ``clk_d4`` edge. A beat with the frame high starts a record. Three
beats with the frame low complete it, and the record is held in a register
and handed to ``clk_core`` by toggling a flag. A frame high in beats 1 to 3
is a frame error: the partial record is dropped, the error counter
increments and the beat starts a new record. Beats with the frame low
outside a record are idle. While ``d4_rst_n`` is low nothing is assembled.

Because ``clk_d4`` is divided from ``clk_core`` and its edges coincide with
``clk_core`` edges, the record and the flag cross as ordinary timed paths.

Queue (chan_queue, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A flag edge pushes the record into the pending-fail queue, ``PEND_DEPTH``
entries of 40 bits in flip-flops with a clock gate on each entry. A record
is counted as

* accepted, when it is pushed,
* dropped, when the queue is full,
* refused, when the channel is disabled by the ring or the bucket clear is
  still running.

The lookup pops the head when it issues it.

Hash (chan_hash)
^^^^^^^^^^^^^^^^

The bucket is a CRC-16 with polynomial 0x1021 over the 24 bits
``{row, column}``, most significant bit first, with the working seed as
initial value and no final inversion. The 16-bit result is folded to
9 bits as ``crc[8:0] ^ {2'b00, crc[15:9]}``. Bit 8 selects the bucket bank
and bits 7:0 the line in it. The hash is computed in L0 from the working
seed at that moment.

Lookup (chan_lookup, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lookup keeps a chain for every bucket: the bucket line followed by at
most three pool lines, linked by ``link``. New lines are added at the tail,
so the head is the oldest line. The chain limit from the ring allows 1 to 4
lines and is 4 after reset.

The pipeline has five stages:

===== ===========================================================
stage work
===== ===========================================================
L0    pop the queue head, hash, check the busy buckets
L1    bucket address at the SRAM pins (read cycle of that bank)
L2    bucket line in the read register at the SRAM's outputs
L3    compare, forwarding select and merge into the write register
L4    write of the merged bucket line (write cycle of that bank)
===== ===========================================================

Each bank alternates between read cycles and write cycles, and a record
issues only into a read cycle of its bank, so at most one record issues
every second cycle. L4 falls three cycles after L1, so a read and a write
never meet in one bank. The only older write that a read can miss is that
of the record just ahead, and L3 takes the line from that record's write
register instead (forwarding).

The outcomes at L3 are:

* bucket line invalid: the record becomes the bucket line (count 1),
* bucket line holds the row and column: mask OR, count plus one,
  written in L4,
* otherwise the record needs the chain or the pool, and moves into one of
  two walk slots.

A walk slot marks its bucket busy. Younger records in L1 and L2 are
squashed and issued again, and no record issues while its bucket is busy,
so a record never compares against a line that an unfinished older record
will still write. A record for another bucket can issue and walk in the
second slot meanwhile. A slot's bucket writes take free write cycles.

In a walk the slot reads the chain's pool lines in order (READ) and
compares each. On a hit it sends the merged mask and count (WRITE_MERGE).
On a miss at the tail:

* chain shorter than the limit and ``pool_empty`` low: APPEND the record,
  then write the old tail's link to the returned line (WRITE_LINK, or the
  bucket write if the tail is the bucket line),
* APPEND answered with the empty flag, or ``pool_empty`` high, or chain at
  the limit: evict.

An eviction sends the head (the bucket line) to the spill unit with
EVICT, reason 0 when the chain was at its limit and 1 when the pool was
empty. If the chain has a second line, its contents move into the bucket
line, the record is written into that freed pool line with its link
cleared (WRITE_LINE), and the old tail's link is set to it, so the freed
line becomes the new tail. A lone bucket line is simply replaced by the
record.

After a walk the slot keeps the chain's pool lines and their addresses.
A later record for the same bucket that misses the bucket line compares
against the kept lines at once instead of reading the pool again. The
kept lines are updated by every write that the slot itself makes, and are
dropped when the slot takes another bucket, at a drain and at reset. No
other unit writes a pool line that belongs to a chain, so the copy stays
exact.

Bucket clear
^^^^^^^^^^^^

After ``core_rst_n`` releases, the lookup writes zero into every line of
both banks at once, one line a cycle, 256 cycles. Records are refused until
it ends, and the ring's ``clear_done`` bit is then set. A stale bucket link
would otherwise point into a pool whose allocator has restarted.

Drain
^^^^^

An update with the drain bit set starts a drain. Every record received
before the command (in the queue, the pipeline or a walk slot) is finished
first, as usual. The drain then walks the buckets from 0 to 511. For each
it reads the bucket line, spills every valid line of its chain with reason
2, frees each pool line (FREE) and writes the bucket line to zero. The
bucket is busy while it is drained. Records that arrive after the command
keep issuing between buckets, so a later record whose bucket has not been
drained yet is spilled by the drain, and one whose bucket has been drained
stays stored. ``drain_done`` clears when the drain starts and is set when
every bucket has been walked, all four credits are back (so no EVICT waits
in the port buffer) and ``spill_busy`` is low, which means that the drain's last line has left the spill port. A
drain command during a drain is ignored.

Pool port (chan_port)
^^^^^^^^^^^^^^^^^^^^^

The port holds the request register and the response register. It starts
with four credits after reset, spends one per request and gets one back on
each ``req_credit`` pulse. The requests are described under the pool.

Ring segment (chan_ring)
^^^^^^^^^^^^^^^^^^^^^^^^

The segment is a 104-bit shift register on ``rclk`` with a held
configuration, and a ``clk_core`` status snapshot. The fields and the
update and capture protocols are given in *Dezful-FCE interface*.

Top
---

Overflow pool
^^^^^^^^^^^^^

The pool holds 1,024 lines in four single-port banks of 256 lines; the
bank of line ``a`` is ``a[1:0]`` and its row is ``a[9:2]``. Each partition
has a port into the pool with a four-entry input buffer, which is where its
four credits come from. A buffer entry is served in order: its head
request takes part in the arbitration of the resource it needs (the bank
of its address, the allocator for APPEND, the spill unit for EVICT), and a
credit returns when the entry leaves the buffer.

======= ====== =================== ========================================
op      code   response            action
======= ====== =================== ========================================
READ    0      the line            read line ``req_addr``
WRITE_LINK 1   none                write lvalid and link from ``req_data``
WRITE_MERGE 2  none                write mask and count from ``req_data``
WRITE_LINE 3   none                write the whole line from ``req_data``
APPEND  4      address, empty flag take a free line and write ``req_data``
EVICT   5      none                send ``req_data`` to the spill unit
FREE    6      none                put line ``req_addr`` on the free list
======= ====== =================== ========================================

The APPEND response carries the line's address in bits 9:0 and the empty
flag in bit 10. With the flag set no line was taken and nothing was
written. Responses of one port return in the order of its requests, one
per cycle at most, with ``rsp_valid`` high for one cycle.

Without contention a READ takes five register stages: the partition's
request register (cycle 0), the top's port buffer (cycle 1), the bank SRAM
sampling the address (cycle 2), the bank read register at the SRAM's pins
(cycle 3, driving ``rsp_valid`` and ``rsp_data``) and the partition's
response register (cycle 4). Requirement 7 allows six.

Each bank has a round-robin arbiter over the four ports and the free-list
manager. Free lines are chained through their link fields from a head
pointer. A fresh counter hands out lines never used since reset, so the
pool needs no initialization sweep. The allocator takes a line from the
free list first and from the fresh counter when the list is empty, and it
prefetches the next free pointer. ``pool_empty`` goes to every partition
and is high when neither has a line.

Spill unit
^^^^^^^^^^

EVICT requests from the four ports are arbitrated round robin, one a
cycle, and granted only while the FIFO is not full. The tagged word is
written on ``clk_core`` into a 256-entry FIFO built from two two-port
256x32 SRAMs (low and high word). The read side runs on ``clk_d2``: a word
leaves as four beats on ``spill_data`` with ``spill_valid`` high, so one
line takes four ``clk_d2`` cycles, eight ``clk_core`` cycles. Lines may
follow each other with ``spill_valid`` staying high. The FIFO pointers
cross between ``clk_core`` and ``clk_d2`` as timed paths.

The spill port carries one line per eight ``clk_core`` cycles for the
whole chip. When evictions come faster, the FIFO fills, EVICT waits at the
head of its port buffer, the port runs out of credits, the walk slots stop
and the queues fill; records that find a full queue are dropped and
counted.

For each port the spill unit keeps the number of its lines that have been
granted and have not yet left the serializer, and drives that partition's
``spill_busy`` high while it is not zero. A line counts as gone once its
fourth beat has been sent.

Clocks
------

========== ============================ ======== ============================
clock      source                       period   domain
========== ============================ ======== ============================
clk_core   pad ``clk_core``, southwest  7.14 ns  lookup, pool, spill writes
clk_d2     divide-by-2 in the generator 14.28 ns spill read and output
clk_d4     divide-by-4 in the generator 28.56 ns fail receive
fmt_clk_w  ``clk_d4`` on a west pad     28.56 ns reference of fail0, fail1
fmt_clk_e  ``clk_d4`` on an east pad    28.56 ns reference of fail2, fail3
spill_clk  ``clk_d2`` inverted, north   14.28 ns reference of the spill port
rclk       pad ``rclk``, asynchronous   50 ns    register ring
========== ============================ ======== ============================

The clock generator sits at the crossing of the channels. Two registers on
``clk_core`` divide it: the ``clk_d2`` register toggles every cycle, and
the ``clk_d4`` register toggles on the cycles in which the ``clk_d2``
register is low, so both divided clocks rise on the same ``clk_core``
edge. Each divided clock leaves its register through a clock buffer, where
the generated clock is defined, and a bypass mux. ``clk_core``'s own branch
passes a delay cell that stands for the dividers' clock-to-output and a mux
like theirs. The bypass inputs are taken after that delay, so every branch
leaves the generator with the same delay in both modes. The ring's clock
also passes a mux, which selects ``clk_core`` in ``shift``.

Paths among ``clk_core``, ``clk_d2`` and ``clk_d4`` are timed in the
default one-edge relationship, with no synchronizer, no false path and no
multicycle. Only ``rclk`` crossings are synchronized.

Modes
-----

In ``func`` ``test_mode`` and ``scan_en`` are low. In ``shift`` the tester
drives 25 MHz (40 ns) on the ``clk_core`` pad with ``test_mode`` and
``scan_en`` high, the bypass muxes hand ``clk_core`` to every divided and
ring clock, the synchronized resets are held inactive, and the clock gates
are opened by their test enable. There are six scan chains, one in each
partition, crossing its clock domains through lockup latches, and two in
the top.

Resets
------

======================= ======== =========================================
reset                   domain   synchronizer
======================= ======== =========================================
core_rst_n              clk_core rst_n, asynchronous assert, two-flop
                                 synchronous release
core_sync_rst_n         clk_core rst_n, both edges through two flops;
                                 drives the dividers and the spill output
                                 registers as a synchronous reset
d2_rst_n, d4_rst_n      clk_d2,  rst_n, asynchronous assert, two-flop
                        clk_d4   release in their own domain
ring_rst_n (rclk)       rclk     ring_rst_n, both edges through two flops,
                                 synchronous reset
ring_core_rst_n         clk_core ring_rst_n, both edges through two flops,
                                 synchronous reset
======================= ======== =========================================

``rst_n`` resets the ``clk_core``, ``clk_d2`` and ``clk_d4`` domains and
the dividers. When ``core_sync_rst_n`` falls the dividers keep running
until ``clk_d2`` has clocked the spill output registers to zero, and then
stop low at the end of a full ``clk_d4`` period, so no divided or forwarded
clock phase is cut short and ``spill_valid`` falls on a launch edge. A line
that was leaving at that moment is cut off after a whole beat, and the
tester discards a line of fewer than four beats. The dividers restart when
``core_sync_rst_n`` releases, so the ``clk_d2`` and ``clk_d4`` domains
leave reset two of their own cycles after ``clk_core``. A reset of
``rst_n`` alone clears the queues, the pool, the spill FIFO and the
working configuration to its reset values, and starts the bucket clear.
The ring keeps its held configuration, and the configuration is not loaded
again until the next update.

``rst_n`` must stay low for at least four ``clk_core`` cycles with
``clk_core`` running, so that ``core_sync_rst_n`` sees it. In the spill unit
the write side is reset by ``core_rst_n``, the FIFO read side by
``d2_rst_n``, and the serializer and the output registers synchronously by
``core_sync_rst_n``, so a line in flight is either sent whole or cut after
a whole beat, and a line granted before the reset never lowers a count
made after it.

``ring_rst_n`` resets the ring alone. Its assertion reaches ``clk_core``
after two cycles, blocks the configuration load, and keeps every edge
detector on the ``clk_core`` side equal to its synchronized input. The
``rclk`` side resets the shift registers, the held configuration and the
toggles to the values in the interface's ring tables at least one ``rclk``
cycle later. Because the update toggle's
change reaches ``clk_core`` while the load is blocked, ``ring_rst_n``
alone changes neither the working configuration nor the traffic, and fires
no update. ``ring_rst_n`` must stay low for at least four ``rclk`` cycles,
with ``rclk`` running.

The status path returns by the request toggle itself: ``clk_core`` copies
the synchronized request level into its acknowledge register when it takes
the snapshot, and the ring loads the snapshot only while its own capture is
pending and the synchronized acknowledge equals its request. A reset of
either side alone therefore never loads an old snapshot into a ring that
is not waiting for one.

Constraints
-----------

The chip has one constraint file for each mode, ``flow/fce_chip/func.sdc``
and ``flow/fce_chip/shift.sdc``. The partition has one file for both modes,
``flow/fce_chan/fce_chan.sdc``, which reads the mode from ``SIGNOFF_MODE``
and takes ``func`` when it is unset. The files are arranged by clock and by
interface. Every budget at a chip pin is the one given under Chip pins in
*Dezful-FCE interface*, and it is timed against the pin: an input or output
delay counts from the clock edge at the clock's own pad, and for the fail
and spill pins from the forwarded clock at its output pad. The partition's
budgets count instead from the mean clock arrival at its own registers, to
which the top's tree is balanced. The scan pins have no budget in ``func``,
where they carry nothing. There they are timed against ``clk_core`` with no
delay, which keeps the hold repair of each chain's first register.

Clocks
^^^^^^

====================== ========================================== ==========================================
clock                  ``func``                                   ``shift``
====================== ========================================== ==========================================
clk_core               7.14 ns on the ``clk_core`` port           40 ns on the ``clk_core`` port
clk_d2                 divide by 2, at ``u_clkgen.u_d2_buf``      not defined
clk_d4                 divide by 4, at ``u_clkgen.u_d4_buf``      not defined
fmt_clk_w, fmt_clk_e   ``clk_d4`` on the output port              ``clk_core`` on the output port
spill_clk              ``clk_d2`` inverted, on the output port    ``clk_core`` inverted, on the output port
rclk                   50 ns on the ``rclk`` port                 not defined
====================== ========================================== ==========================================

Each divided clock is defined on the output of the clock buffer behind its
divider register rather than on the register itself, because the tree
builder fails on a generated clock at a register output. In ``shift`` the
bypass muxes hand ``clk_core`` to every divided and ring clock net, so it is
the only clock in the core, and the pads forward it in place of ``clk_d4``
and ``clk_d2``. The fail, spill and ring pins therefore keep their ``func``
budgets in ``shift``, and the ring pins are timed against ``clk_core``.

The partition sees ``clk_core`` (7.14 ns), ``clk_d4`` (28.56 ns) and
``rclk`` (50 ns) as clocks on its own ports. ``clk_d4`` is divided outside
the partition, so it is not a generated clock there but a clock of its own
whose rising edge is at 0, as it leaves the generator with a ``clk_core``
edge. In ``shift`` one 40 ns clock enters on all three ports.

Every mode has 0.2 ns of setup and 0.05 ns of hold uncertainty and derates
of 5% early and late on cells and nets. The kit's SRAMs have slow, typical
and fast views, so no instance needs the larger derate of a typical-only
view. Every input is driven by ``sg13g2_buf_4``. Each chip output carries
5 pF, and each partition output 50 fF (a repeater input and about 250 um of
route at the top).

Until the clock tree is built the clocks are ideal, which leaves out the
forwarded clocks' pads while the data paths to and from the tester keep
theirs. The chip files then give ``fmt_clk_w``, ``fmt_clk_e`` and
``spill_clk`` a source latency of 3.4 ns, the delay of a 16 mA pad into
5 pF at the slow corner, and drop it again once ``::clock_tree_built`` is
set.

Exceptions
^^^^^^^^^^

No path inside one clock, and no path between ``clk_core``, ``clk_d2`` and
``clk_d4``, has an exception.

================== ========== ===================================================
exception          mode       reason
================== ========== ===================================================
``test_mode`` held both       0 selects the divided clocks and ``rclk`` at the
                              bypass muxes, 1 selects ``clk_core`` there and
                              keeps the synchronized resets inactive
``scan_en`` held   both       0 selects functional data at every scan flop, 1
                              selects scan data and opens every clock gate
bypass mux arcs    ``func``   A1 to X of ``u_d2_mux``, ``u_d4_mux`` and
                              ``u_ring_mux`` are disabled, because OpenSTA's
                              clock network ignores constants and check_setup
                              and the tree builder would see ``clk_core``
                              behind these muxes too
reset pins         both       ``rst_n`` and ``ring_rst_n`` reach only the reset
                              synchronizers, at most 7.14 ns and with no hold
                              check, so that every domain sees an edge within
                              one ``clk_core`` cycle of the others
ring crossings     ``func``   paths from ``rclk`` to ``clk_core`` and back
                              (toggles, held configuration, acknowledge and
                              snapshot) at most 7.14 ns, with no hold check
================== ========== ===================================================

The bound on the ring crossings is one ``clk_core`` period, with clock
latency left out. Held configuration bits and a status snapshot are
therefore stable at least one ``clk_core`` cycle before the toggle that
qualifies them has passed its two-flop synchronizer. The partition has the
same two ``rclk`` bounds and holds ``scan_en``. It does not read
``test_mode``.

Fail inputs
^^^^^^^^^^^

The formatter launches on the rising edge of ``fmt_clk_w`` or ``fmt_clk_e``
at the pad, and the receive registers in the partition capture on the next
rising edge of ``clk_d4``. The clock plan puts the partition's registers
about 4.0 ns after the ``clk_core`` pad edge at the slow corner (input pad
0.2 ns, trunk 1.3 ns, generator 0.5 ns, route to the partition 0.4 ns and
its own tree 1.6 ns). The forwarded clock leaves the generator on the same
branch, crosses 0.6 ns of route to its edge pad and then the 16 mA pad into
5 pF. The fast column scales the tree by 0.45 and takes the pads from the
kit's Liberty, so it is an estimate.

========================================== ========== ==========
step                                       slow (ns)  fast (ns)
========================================== ========== ==========
``clk_core`` pad edge to ``fmt_clk`` pad   6.0        2.7
formatter, after the ``fmt_clk`` edge      12.0       2.0
input pad and route to the partition       1.1        0.2
arrival at the partition pin               19.1       4.9
``clk_d4`` at the partition's registers    4.0        1.9
========================================== ========== ==========

Setup compares the slow arrival with the next edge at the registers,
28.56 + 4.0 = 32.6 ns, and leaves about 13 ns. Hold compares the fast
arrival with the same edge at 1.9 ns and leaves about 3 ns. Measured from
the partition's own clock edge, the data never arrives earlier than the
board's 2 ns, because the forwarded clock's path through the output pad is
longer than the partition's tree at every corner.

Spill outputs
^^^^^^^^^^^^^

The output registers launch ``spill_data`` and ``spill_valid`` on a rising
``clk_d2`` edge, and ``spill_clk``, which is ``clk_d2`` through the inverter
in the spill unit, rises 7.14 ns later. The tester needs the data from
5.7 ns before that edge to 2.0 ns after it. Data and clock leave through the
same 16 mA pad into the same load, so only the difference of the two paths
counts, and we call it d (clock-to-output and route of the data, less the
inverter and route of the clock). Setup needs d to be at most
7.14 - 5.7 - 0.2 = 1.24 ns, and hold needs the next launch, 14.28 ns later,
to arrive no earlier than 7.14 + 2.0 + 0.05 ns, so d may be as low as
-5.1 ns. Setup is the side that binds. The register's clock-to-output takes
about 0.5 ns and the 5% derates on the two 3.4 ns pads take about 0.34 ns,
which leaves about 0.4 ns for the rest. On the synthesized netlist, with
propagated but not yet buffered clocks, the slack was 0.3 ns. The output
registers must therefore sit next to their pads on the same branch of the
``clk_d2`` tree as the inverter.

Partition ports
^^^^^^^^^^^^^^^

======================================================= ======== ====== ============ ===========
ports                                                   clock    dir    max, min     inside
======================================================= ======== ====== ============ ===========
req_valid, req_op, req_addr, req_data                   clk_core out    4.3, 0.0     2.64
rsp_valid, rsp_data, req_credit, pool_empty, spill_busy clk_core in     3.6, 0.0     3.34
core_rst_n, ring_core_rst_n                             clk_core in     2.0, 0.0     4.94
d4_rst_n                                                clk_d4   in     2.0, 0.0     26.36
ring_rst_n                                              rclk     in     2.0, 0.0     47.8
fail_data, fail_frame                                   clk_d4   in     20.0, 2.0    8.36
ring_en, ring_upd, ring_in                              rclk     in     26.0, 0.0    23.8
ring_out                                                rclk     out    31.0, 0.0    18.8
scan_en, scan_in, test_mode in ``func``                 clk_core in     3.6, 0.0     3.34
scan_out in ``func``                                    clk_core out    4.3, 0.0     2.64
scan_en, scan_in, test_mode in ``shift``                clk_core in     20.0, 0.0    19.8
scan_out in ``shift``                                   clk_core out    31.0, 0.0    8.8
======================================================= ======== ====== ============ ===========

The delays are in ns, and the last column is what is left for the
partition's own path after the 0.2 ns setup uncertainty. In ``shift`` the
clock on all three clock ports is ``clk_core``.

The request and response registers sit at the partition's north edge, so
the partition needs far less than 2 ns on either side of the pool port. The
top needs more. A request from ``u_chan1`` travels about 1.5 mm, up the
vertical channel past ``u_chan0`` and the first pool banks, which takes
about 0.9 ns with repeaters at the slow corner. The port buffer's entry
select and setup add 0.5 ns, and the two trees may differ by up to 0.5 ns.
A response leaves the bank read register (0.5 ns), passes the bank select
(0.5 ns) and the same route. We give the top 4.3 ns for requests and 3.6 ns
for responses and the level signals.

The synchronized resets leave the top's synchronizers next to the clock
generator and reach the partition's east edge 530 um away in about 1 ns.
With 2.0 ns for the top, the partition keeps about 4.9 ns for its reset
tree in ``clk_core``.

The fail inputs arrive at the partition's pins 15.1 ns after its ``clk_d4``
edge at the slow corner (19.1 - 4.0 ns in the table above). We write
20.0 ns, which leaves the top about 5 ns for its tree and pads, and the
partition 8.4 ns for a path from the pin to a register at the edge. The
minimum of 2.0 ns is the board's, as derived above.

``ring_en`` and ``ring_upd`` come straight from their pads, 20 ns after the
``rclk`` edge plus 0.9 ns of input pad and 1.5 ns of route, which is
18.4 ns after the partition's own ``rclk`` edge. We write 26.0 ns.
``ring_out`` of ``u_chan3`` drives the chip's ``ring_out`` through a 4 mA
pad (5.3 ns into 5 pF) and 1.5 ns of route, and the tester needs it 20 ns
before the next ``rclk`` edge, so the partition may take at most
50 - 0.2 - 20 - 5.3 - 1.5 - 4.0 = 19.0 ns from its clock edge. That is an
output delay of 30.8 ns, and we write 31.0 ns. Between two partitions a bit
then reaches the next ``ring_in`` within 20 ns (18.8 ns in the partition
and 1.2 ns of route), well inside that partition's 26.0 ns.

In ``shift`` the scan pins follow the same reasoning with a 40 ns period:
``scan_in`` arrives 18.4 ns after the partition's edge (we write 20.0 ns),
and ``scan_out`` drives a 4 mA pad, which allows the partition at most
40 - 0.2 - 20 - 5.3 - 1.5 - 4.0 = 9.0 ns. That is an output delay of
30.8 ns, and we write 31.0 ns. In ``func`` the scan pins carry nothing and
take the pool port's figures.

Every minimum is 0 ns apart from the fail inputs. The top guarantees that
nothing reaches a partition pin before the partition's mean clock edge,
and where its own tree or pads would allow an earlier arrival, as for
``ring_en`` and ``ring_upd`` at the fast corner, it adds the delay. Its hold
check against the partition's timing view enforces this.

Switches
^^^^^^^^

The flow reads each file again after the clock tree is built, with
``::clock_tree_built`` set to 1. The clocks are then propagated, the
forwarded clocks lose their stand-in latency, and ``at_mean_arrival`` gives
each partition budget a reference pin at the register nearest the mean
arrival. The partition's Liberty views are written with ``hand_off_views``
set to 1 (a Tcl variable, or ``HAND_OFF_VIEWS`` in the environment), which
leaves out the driving cells, because write_timing_model would otherwise
count the driver into every arc. Each view is written in a session with
one corner loaded.
