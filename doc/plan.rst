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
            chan_lookup, chan_slot (two),       (bucket banks)
            chan_port, chan_ring
fce_chip    pool, spill, clk_gen, rst_gen,      4 x RM_IHPSG13_1P_256x64
            ring_head, pad ring                 (pool banks),
                                                2 x RM_IHPSG13_2P_256x32
                                                (spill FIFO)
=========== ================================== =========================

Every SRAM, clock gate, clock mux, clock buffer, synchronizer, pad and
revision tie cell is instantiated through a wrapper module in ``rtl/``
(``sram_*``, ``clk_*``, ``sync_*``, ``pad_*``, ``metal_rev``), so the rest
of the RTL names no kit cell.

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
and handed to ``clk_core`` by toggling a flag one ``clk_d4`` cycle after
the fourth beat was registered. A frame high in beats 1 to 3 is a frame
error: the partial record is dropped, the error counter increments and the
beat starts a new record. Beats with the frame low outside a record are
idle. While ``d4_rst_n`` is low nothing is assembled.

Because ``clk_d4`` is divided from ``clk_core`` and its edges coincide with
``clk_core`` edges, the record and the flag cross as ordinary timed paths.

Queue (chan_queue, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A flag edge pushes the record into the pending-fail queue, ``PEND_DEPTH``
entries of 40 bits in flip-flops with a clock gate on each entry. The
queue is a shifting FIFO with its head always in entry 0, so the head
reaches the lookup straight from a register. A pop moves every held entry
down by one, and a push writes the first free entry after that move. The
data select depends on the count alone, and the late pop reaches only the
clock gates. ``PEND_DEPTH`` is derived under Service and queue depth.

A record is counted as

* accepted, when it is pushed,
* dropped, when the queue is full,
* refused, when the channel is disabled by the ring or the bucket clear is
  still running.

A record that is refused is never counted as dropped. The flag is not
looked at in the first ``clk_core`` cycle after reset, while its history
register takes its level, so a flag left over from before the reset is
never taken for a record.

The lookup pops the head into its own head register whenever that register
is empty, so a channel holds ``PEND_DEPTH`` records in the queue and one
more in the head register.

Hash (chan_hash)
^^^^^^^^^^^^^^^^

The bucket is a CRC-16 with polynomial 0x1021 over the 24 bits
``{row, column}``, most significant bit first, with the working seed as
initial value and no final inversion. The 16-bit result is folded to
9 bits as ``crc[8:0] ^ {2'b00, crc[15:9]}``. Bit 8 selects the bucket bank
and bits 7:0 the line in it.

The bucket is computed as the record moves from the queue into the
lookup's head register, with the working seed of that cycle. The pop
therefore never waits for the issue decision, and the issue decision never
waits for the CRC. A record that is already in the head register or the
replay register when an update loads a new seed keeps the bucket of the
old seed.

Lookup (chan_lookup, clk_core)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lookup keeps a chain for every bucket: the bucket line followed by at
most three pool lines, linked by ``link``. New lines are added at the tail,
so the head is the oldest line. The chain limit from the ring allows 1 to 4
lines and is 4 after reset.

Two registers feed the pipeline. The head register holds the next record
from the queue with its bucket, and the replay register holds a record that
was squashed, which goes first because it is older. When both are empty,
a running drain offers its next bucket instead (a drain step).

===== ===========================================================
stage work
===== ===========================================================
L0    candidate from the replay register, the head register or the
      drain; issue decision
L1    bucket address at the bank pins (read cycle)
L2    bank output into the read register of its bank; forwarding
      and kept-chain matches
L3    compare, forwarding select and merge into the write register;
      a record that needs the pool takes a walk slot
L4    write of the bucket line (write cycle)
===== ===========================================================

Both banks read in the same cycles and write in the cycles between, so at
most one candidate issues every second cycle. L4 falls three cycles after
L1, so a read and a write never meet in one bank. The only older write that
a read can miss is that of the record issued two cycles before it, and L3
then takes the line from that record's write register instead
(forwarding).

A candidate issues only when all of these hold:

* its L1 falls in a read cycle,
* the bucket clear has finished,
* its bucket is not owned by a walk slot,
* at least one walk slot is idle,
* no slot waits for a write cycle for its bucket line.

Issue is in order. A record that waits for a busy bucket holds up every
record behind it, and the drain too, even where their buckets are idle. A
drain step issues only when no record waits to issue and no other drain
step is in the pipeline.

The outcomes at L3 are:

* bucket line invalid: the record becomes the bucket line (count 1),
  written in L4,
* bucket line holds the row and column: mask OR, count plus one,
  written in L4,
* otherwise the record needs the chain or the pool, and moves into one of
  two walk slots.

A drain step takes a walk slot when its bucket line is valid, and is
finished at L3 when it is not.

The record or drain step that takes a slot squashes the record in L1,
which returns to the replay register with its bucket and issues again. L2
is always empty at that moment, because issue is every second cycle, so
every record that reaches L3 finds an idle slot. A slot owns its bucket
until it has finished, so no record compares against a bucket line that an
unfinished older record will still write, while a record for another
bucket can issue and walk in the second slot.

In a write cycle the L4 write goes first. A slot's bucket line write takes
a write cycle in which its bank has no L4 write, slot 0 before slot 1. No
candidate issues while a slot waits for such a cycle, so the L4 writes
run out and the wait is short.

Walk slots (chan_slot)
^^^^^^^^^^^^^^^^^^^^^^

A slot takes the record, or the drain's bucket, together with the bucket
line from L3. In a walk it reads the chain's pool lines in order (READ) and
compares each response in the cycle it arrives. On a miss with a link the
next READ leaves in that same cycle, so each pool line costs one read round
trip. On a hit the slot sends the merged mask and count (WRITE_MERGE). On a
miss at the tail:

* chain shorter than the limit and ``pool_empty`` low: APPEND the record,
  then write the old tail's link to the returned line (WRITE_LINK, or the
  bucket line write if the tail is the bucket line),
* APPEND answered with the empty flag, or ``pool_empty`` high, or chain at
  the limit: evict (see Chains).

The two slots share the pool port. A round robin between them picks one
pending request a cycle. The choice is made from registers, so it never
waits for a compare, and a slot that was picked but has nothing to send
after its compare leaves the cycle unused. A four-entry list of which slot
sent each READ and APPEND routes the responses, which return in request
order.

After a walk the slot keeps the chain's pool lines and their addresses.
A later record for the same bucket that misses the bucket line compares
against the kept lines at once instead of reading the pool again, and
reads on from the last kept line only when the earlier walk stopped short
of the tail at a hit. The kept lines are updated by every write that the
slot itself makes, and are dropped when the slot takes another bucket, at
the start of a drain's bucket walk and at reset. No other unit writes a
pool line that belongs to a chain, so the copy stays exact.

A record goes to the slot that keeps its bucket's chain when that slot is
idle, else to an idle slot without a kept chain, else to the idle slot
taken less recently. A slot reports a record as processed when it returns
to idle.

Chains
^^^^^^

A chain starts as a lone bucket line. It grows at the tail by APPEND while
it is shorter than the chain limit and the pool has lines. The APPEND
writes the record as a whole new line with link valid 0, and the slot then
links the old tail to it. The head is therefore always the oldest line of
the chain, and every line in it holds a different row and column.

An eviction sends the head (the bucket line) to the spill unit with EVICT,
reason 0 when the chain was at its limit and 1 when it was shorter but the
pool was empty. If the chain has a second line, its contents move into the
bucket line, the record is written into that freed pool line with its link
cleared (WRITE_LINE), and the old tail's link is set to it, so the freed
line becomes the new tail. A lone bucket line is simply replaced by the
record. The chain keeps its length and its lines keep their order, and the
pool lines rotate.

As an example, take a full chain of the bucket line B and the pool lines
P1, P2 and P3 at pool addresses a1, a2 and a3, and a new address R for the
same bucket. The slot has read (or kept) P1 to P3 and none matches, so it
sends EVICT with B's contents and reason 0, then WRITE_LINE of R to a1 and
WRITE_LINK of a1 into a3, and writes P1's contents into the bucket line in
a free write cycle.

=========== =============== ========== ========== ==========
            bucket line     a1         a2         a3
=========== =============== ========== ========== ==========
before      B, link a1      P1, a2     P2, a3     P3, none
after       P1, link a2     R, none    P2, a3     P3, a1
=========== =============== ========== ========== ==========

The chain is then P1, P2, P3, R. With only B and P1 the slot sends EVICT and
WRITE_LINE of R to a1, and the bucket line takes P1 with its link set to a1.
The pool requests leave in the order given, and the bucket line write takes
the first free write cycle after the EVICT. The bucket stays owned by the
slot until all of them have left, and the pool port keeps a channel's
requests in order, so a later walk of the bucket reads the lines as
written.

Lowering the chain limit does not shorten stored chains. A chain longer
than the new limit keeps its length, and each miss on it evicts its head
with reason 0 and rotates it as above. With a limit of one line, a miss
on a lone bucket line evicts it and puts the record in its place.

Pool lines return to the free list only in a drain. An eviction reuses the
line that it frees in the same chain, so once the pool has run out it
stays empty until the next drain or ``rst_n``, and every further miss in a
chain below the limit evicts with reason 1.

Bucket clear
^^^^^^^^^^^^

After ``core_rst_n`` releases, the lookup writes zero into every line of
both banks at once, one line a cycle, 256 cycles. ``clear_done`` rises on
the 256th ``clk_core`` edge after the release, records whose flag edge is
seen before that are refused, and the ring's ``clear_done`` bit then reads
1. A stale bucket link would otherwise point into a pool whose allocator
has restarted. The rule for the first accepted record at the pins is
given in *Dezful-FCE interface*, Resets.

Drain
^^^^^

An update with the drain bit set starts a drain one ``clk_core`` cycle
after the working configuration has loaded. A drain runs until it sets
``drain_done``, and a drain command before then is ignored, but the same
update still loads the other configuration fields. ``drain_done`` clears
when the drain starts.

Every record received before the command is finished first, as usual.
These are the records in the lookup at that cycle and the number of
records that the queue held then, which are marked as they leave it. The
bucket walk starts when no marked record is left and the bucket clear has
finished, and every kept chain is dropped at that moment. The walk takes
the buckets from 0 to 511 as drain steps. A step whose bucket line is valid
takes a walk slot, which spills the bucket line and then every pool line of
the chain with reason 2, reading each pool line (or using the kept line),
sending EVICT and freeing it (FREE), and finally writes the bucket line to
zero. The bucket is busy while it is drained.

Only one drain step is in the pipeline at a time, and the next issues as
soon as the last has passed L3, so empty buckets pass at one per four
cycles and a drain of an empty store takes about 2,050 cycles. While one
slot drains a chain the other can take the next bucket. Buckets therefore
start in order and each chain leaves head first. A bucket line may leave
after the bucket line of the next bucket with lines, never after those of
two later ones (checked by the bench in every drain), and a chain's pool
lines may leave after lines of later buckets.

Records that arrive after the command keep issuing between the drain's
steps and go first when both wait. A later record whose bucket has not
been drained yet is spilled by the drain, one whose bucket has been
drained stays stored, and one whose bucket is being drained waits until
that bucket is finished and then stays stored. Such records may also evict
with reason 0 or 1 as usual.

``drain_done`` is set when every bucket has been walked and then, for two
consecutive cycles, all four credits are back (so no request of the
channel waits in the pool's port buffer) and ``spill_busy`` is low (so
every line of the channel, the drain's last line included, has left the
spill port). When an EVICT is granted, its credit and its count in the
spill unit reach the lookup through two registers each (the port buffer's
credit register and the port's credit counter, the spill unit's busy
register and the lookup's input register). The credit therefore reaches
the port's counter in exactly the cycle in which the raised ``spill_busy``
reaches the lookup, and no cycle shows the credit back while the line is
not yet counted. One cycle with both conditions would already be enough,
and the second cycle is margin for a register added to either path, for
example on the long route from the top. ``spill_busy`` falls at the
``clk_core`` edge at which the tester samples the line's fourth beat, and
``drain_done`` rises three cycles later.

Pool port (chan_port)
^^^^^^^^^^^^^^^^^^^^^

The port holds the request register and the response register. It starts
with four credits after reset, spends one when a request enters the
request register and gets one back on each ``req_credit`` pulse. The
requests are described under the pool.

Ring segment (chan_ring)
^^^^^^^^^^^^^^^^^^^^^^^^

The segment is a 104-bit shift register on ``rclk`` with a held
configuration, and a ``clk_core`` status snapshot. The fields and the
update and capture protocols are given in *Dezful-FCE interface*.

Top
---

Overflow pool
^^^^^^^^^^^^^

The pool holds 1,024 lines in four single-port banks of 256 lines. The bank
of line ``a`` is ``a[1:0]`` and its row is ``a[9:2]``. Each partition has a
port into the pool with a four-entry input buffer, which is where its four
credits come from. The buffer is a shifting FIFO with its head in entry 0,
and only its head request takes part in arbitration, for the resource it
needs: the bank of its line, the bank of the next stock line (APPEND), or
the spill unit (EVICT). A credit pulse follows in the cycle after an entry
leaves the buffer.

=========== ==== ================== ========================= ============
op          code response           action                    fields
                                                              written
=========== ==== ================== ========================= ============
READ        0    the line           read line ``req_addr``    none
WRITE_LINK  1    none               write into ``req_addr``   14:4
WRITE_MERGE 2    none               write into ``req_addr``   38:15
WRITE_LINE  3    none               write into ``req_addr``   all
APPEND      4    line, empty flag   take a stock line and     all
                                    write ``req_data`` there
EVICT       5    none               send ``req_data`` to the
                                    spill unit
FREE        6    none               put line ``req_addr`` on  14:4, from
                                    the free list             the list
                                                              head
(none)      7    none               dropped
=========== ==== ================== ========================= ============

Each write takes the written fields from ``req_data`` at their own
positions through the SRAM's bit mask, in three groups: link valid and link
(14:4), mask and count (38:15), and the rest of the line (63:39 and 3:0).
APPEND writes the whole of ``req_data``, so the partition sends the new
line with link valid 0. FREE writes the free list's head into the freed
line's link field and ignores ``req_data``. Code 7 leaves the buffer at
once, its credit returns, and it has no response.

The APPEND response has bits 63:11 zero, the empty flag in bit 10 and the
line in bits 9:0, which are zero when the flag is set. With the flag set no
line was taken and nothing was written. READ and APPEND respond exactly two
cycles after their grant, so the responses of one port return in the order
of its requests, one per cycle at most, with ``rsp_valid`` high for one
cycle. An APPEND at a buffer head while ``pool_empty`` is high leaves at
once and is answered with the empty flag.

Without contention a READ takes five register stages: the partition's
request register (cycle 0), the top's port buffer, whose head is granted
and drives the bank SRAM's pins (cycle 1), the SRAM's access (cycle 2), the
bank read register at the SRAM's outputs, which drives ``rsp_valid`` and
``rsp_data`` (cycle 3), and the partition's response register (cycle 4).
The requirements allow six.

Each bank has a round-robin arbiter over the four ports and gives the
free-list manager priority over them. The manager asks at most every
second cycle, so the ports keep at least half of each bank, and its grants
do not move the ports' rotation. Only the port holding the FREE turn may
ask for a bank with a FREE, so at most one FREE is granted per cycle for
the chip. The turn stays with its holder while the holder's FREE waits,
and otherwise passes to the next port in port order with a FREE at its
head.

Free lines are chained through their link fields from a head pointer, and
a fresh counter hands out lines never used since reset (0, 1, 2 and so on,
so they rotate through the banks), which is why the pool needs no
initialization sweep. APPENDs are served from a stock of two lines. The
allocator refills the stock from the free list while the list holds a line
and from the fresh counter only when the list is empty. It can move the
list head into the stock once the head's own link is known, either from
a FREE (which makes the freed line the head and its link the old head) or
from a read of the head line by the free-list manager, which also reads
the next line as soon as a link returns. A returning link belongs to the
line that was read. It is taken as the head's link only while that line
is still the head, and dropped when a FREE has made another line the head
meanwhile, because a line that left the list and came back may carry
another link by then. An APPEND takes the first stock
line, so one APPEND is granted per cycle for the chip and a second port
with an APPEND waits for the next stock line. The pool's unit bench
measured 0.997 APPEND per cycle from fresh lines and 0.500 per cycle
while walking the free list.

A FREE and an APPEND can be granted in the same cycle, but the APPEND
never gets the line being freed. The freed line becomes the list head in
the next cycle and reaches the stock one cycle later, so it can be handed
out at the earliest to an APPEND granted two cycles after the FREE's grant.

``pool_empty`` goes to every partition and is high when the stock, the
free list and the fresh counter are all empty. It is registered from the
allocator's next state, so it follows a grant by one cycle, and a FREE
clears it in the next cycle. A partition registers it once more, so for
a cycle or two after a FREE it may still see the pool empty and evict with
reason 1 while a line is free. That is allowed: the record is stored
either way, and the spill line says why. ``pool_in_use``, the number of lines handed
out and not freed, follows the grants by two cycles and is only read on
the ring.

Spill unit
^^^^^^^^^^

EVICT requests at the heads of the four port buffers are arbitrated round
robin, one a cycle, and granted only while ``evict_ready`` is high. The
spill word is formed at the grant: the channel is the port number, and the
reason, count and record come from ``req_data``. It is written on
``clk_core`` into a 256-entry FIFO built from two two-port 256x32 SRAMs
(low and high word), from a write register in the cycle after the grant.
``evict_ready`` is registered from the number of words in the FIFO and its
write stage, counted against the read pointer as ``clk_core`` sees it, so
the FIFO never holds more than 256 words.

The read side runs on ``clk_d2``: a word leaves as four beats on
``spill_data`` with ``spill_valid`` high, so one line takes four ``clk_d2``
cycles, eight ``clk_core`` cycles. Lines may follow each other with
``spill_valid`` staying high. The next word is read ahead of its line, and
with the port idle the first beat of a line leaves 7 or 8 ``clk_core``
cycles after its grant. The FIFO pointers cross between ``clk_core`` and
``clk_d2`` as timed paths, and each side sees the other's pointer late but
never early.

The spill port carries one line per eight ``clk_core`` cycles for the
whole chip. When evictions come faster, the FIFO fills, EVICT waits at the
head of its port buffer with the port's later requests behind it, the port
runs out of credits, the walk slots stop and the queues fill, and records
that find a full queue are dropped and counted. Service and queue depth
gives the rates.

For each port the spill unit keeps the number of its lines that have been
granted and have not yet left the serializer, and drives that partition's
``spill_busy`` high while it is not zero, from the cycle after the grant.
A line counts as gone once its fourth beat has been launched, and
``spill_busy`` falls one ``clk_core`` cycle later, which is when the
tester samples that beat. The same event counts the line in
``spill_lines``, and ``fifo_full_seen`` records that the FIFO has held 256
words since reset.

Ring head
^^^^^^^^^

The ring head is the top's 32-bit segment of the ring. It carries the
top's status and no configuration, and takes its snapshot by the same
request and acknowledge as a partition segment.

Bits 31:29 are ``metal_rev``, the metal revision, which the segment loads
with the snapshot at every capture. It reads 0 in this release and is set
by the top's parameter ``METAL_REV``. Each bit has a ``metal_rev`` module
of its own with one ``sg13g2_tiehi`` and one ``sg13g2_tielo``, both kept
through synthesis, and the parameter picks the tie whose output drives the
bit while the other output stays open. Because the kit cells are black
boxes to synthesis, no constant reaches the ring logic, and a later
revision only moves each changed bit's net from one tie to the other on
Metal1 and above. The chip testbench takes the expected value from
``+metal_rev=N`` (0 when absent), and ``make metal-rev`` runs the capture
test on a copy of the RTL with ``METAL_REV`` at 5.

Service and queue depth
-----------------------

Service cycles
^^^^^^^^^^^^^^

The table gives the mean service per record in the lookup's unit bench,
with records back to back in steady state, the chain limit at four lines,
no pool contention and a spill sink taking one line per cycle unless
stated.

=============================================== ======================
case                                            cycles per record
=============================================== ======================
bucket hit                                      2.02
walk of 1, 2, 3 pool lines, buckets in turn     6.03, 8.03, 11.03
walk of 1, 2, 3 pool lines in one bucket,       6.04, 6.05, 6.08
kept chain
the same without the kept chain                 12.02, 16.04, 22.02
3rd pool line, two buckets alternating          4.08
append after the bucket line, 1, 2 pool lines   7.03, 9.03, 11.04
full-chain eviction, buckets in turn            12.03
the same, spill one line per 8 cycles           14.03
the same, pool busy 1 cycle in 3                13.79
walk of 3 lines in turn, pool busy 1 cycle in 3 11.96
pool-empty eviction of a lone bucket line       4.03
new addresses all in one full bucket            8.08 (24.03 without
                                                the kept chain)
new addresses over many buckets, pool           8.53
exhausted
new addresses in full chains, pool exhausted    12.03
=============================================== ======================

A repeated record on the third pool line of a full chain is the 6.08 case.
Without kept chains it would cost 22 cycles and the queue would fill, which
is why the slots keep chains. Every case of the design is within the 16
cycles that a channel's arrivals allow. The top-level bench's workload
(bench run ``test=workload``) runs all four channels at one record per 16
cycles and gives ``FIGURE cycles_per_record`` 11.50 for the worst channel,
as ``busy_cycles`` over ``processed`` read from the ring. The same run
measures the two streams of review row R9 on their own channels between
two captures: the cell held in the third pool line of a full chain takes
5.99 cycles per record and new addresses in one full bucket 7.95, and the
run fails above 16. Records alternating between two such cells in two
chains take about 6.0 cycles, against a bound of 8 that the kept chains
in both slots must meet.

Chip-wide spill limit
^^^^^^^^^^^^^^^^^^^^^

The table is for one channel with the spill port to itself. The spill port
carries one line per eight ``clk_core`` cycles for the chip, so while all
four channels evict on every record each gets about one line per 32 cycles,
and the channels then serve about one record per 32 cycles each. Up to two
channels evicting at their full arrival rate fit the port (two lines per
16 cycles). Beyond that the FIFO fills, EVICT waits, the credits run out,
the queues fill and records are dropped and counted, as described under
the spill unit.

Queue depth
^^^^^^^^^^^

Arrivals come at most every 16 cycles, so the queue grows only while the
service of the records takes longer than 16 cycles, by 1/16 - 1/S records
per cycle at a service of S cycles. A run of full-chain evictions at 12 to
14 cycles never grows it. Service exceeds 16 cycles in these cases:

* The spill port is shared by more than two evicting channels. With all
  four evicting on every record, the FIFO gains 4/16 - 1/8 = 1/8 word per
  cycle and is full after about 2,050 cycles (128 records per channel).
  Each queue then grows by 1/16 - 1/32 = 1/32 record per cycle, so 40
  entries last another 1,280 cycles (80 records). With three channels
  evicting, the FIFO lasts about 4,100 cycles and each queue grows by 1/48
  record per cycle, so 40 entries last about 1,920 cycles.
* A drain runs. A record waits while both slots drain, and with all four
  channels draining long chains through the shared spill port a slot can
  hold one bucket for about 130 cycles, in which about eight records
  arrive (estimate).
* A record waits for a busy bucket, and the records behind it wait too.
  This lasts for the rest of one walk, about 22 cycles for a full-chain
  eviction without contention (estimate).

A sustained overload of the spill port loses records at any depth, so a
deeper queue only postpones the first drop. Every depth from 16 up absorbs
the drain case several times over, and the requirements accept 16 to 48
and plan 32. Within that range we let the partition's size decide.

An entry is 40 flip-flops (scan flip-flops after scan insertion) behind
one clock gate, with a 40-bit two-input select and its load decode.
Synthesis maps the select to about two gates per bit, and run chan-p1,
which synthesized the partition at 16 and 48 entries as well, found about
156 cells per entry, or about 170 with synthesis buffers. With scan
flip-flops an entry takes about 3,400 um2 (estimate).

The planned size of a partition is 16,000 cells, counted as sign-off
counts them: synthesized cells without buffers and tie cells. Run chan-p1,
the first synthesis at ``PEND_DEPTH`` = 32, gave 16,286 such cells
(17,955 with buffers and ties). After the lookup's timing work the same
depth gave 15,038 (16,580 with buffers, run chan-p5). At 38 entries the
count was 15,776 (run chan-p6), so an entry of the present queue costs
about 123 cells, and 40 entries come nearest to 16,000. Run chan-p7 at
``PEND_DEPTH`` = 40 synthesized to 15,982 cells (17,650 with buffers and
ties). With four channels evicting on every record, 40 entries and the
FIFO then hold out about 3,330 cycles (208 records per channel) before the
first drop. ``PEND_DEPTH`` is a parameter of ``fce_chan`` and is fixed with
the outline at RTL freeze.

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
the pad side of ``clk_core`` divide it: the ``clk_d2`` register toggles
every cycle, and the ``clk_d4`` register toggles on the cycles in which the
``clk_d2`` register is low, so both divided clocks rise on the same
``clk_core`` edge. Each divided clock leaves its register through a clock
buffer, where the generated clock is defined, and a bypass mux.
``clk_core``'s own branch passes a delay cell that stands for the
dividers' clock-to-output and a mux like theirs. The bypass inputs are
taken after that delay, so every branch leaves the generator with the same
delay in both modes. The ring's clock also passes a mux, which selects
``clk_core`` in ``shift``.

The generator's registers form an island at the root of the ``clk_core``
tree. The dividers, their reset age (a seven-stage thermometer) and a
two-flop synchronizer of ``rst_n`` of their own all take ``clk_core`` on
the pad side, from the generator's leaf at the trunk's end. No functional
timed path joins a register of the island to a register on another tree,
in either direction. The island's only inputs are the ``rst_n`` pin,
synchronized in the island, and the static ``test_mode``, and in
``shift`` the scan chain enters and leaves it through lockup latches.

The dividers stop and restart with the island's synchronized ``rst_n``.
Once it has been low for four cycles, they hold at the next cycle in
which both registers are low, which ends a whole ``clk_d4`` period, and
they restart on the second ``clk_core`` edge after it releases, where
both divided clocks rise. ``rst_n`` low for eight cycles or more
therefore always stops them, and a shorter pulse may leave them running
with their phase unchanged. The extra four cycles let ``clk_d2`` clock
the spill output registers to zero first. After seven cycles with the
reset low they are also cleared outright, which changes nothing in
silicon but gives a four-state simulation a known state after power-up.

The island's synchronizer and the reset generator's sit on different
leaves of ``clk_core``, so in silicon they can see an edge of ``rst_n``
one cycle apart, in either order. At the fall the dividers then keep
running for at least three cycles after ``core_sync_rst_n`` has fallen,
which still gives the spill output registers a ``clk_d2`` edge to take
their synchronous reset. At the release they restart two cycles after
the edge on which ``core_rst_n`` and ``core_sync_rst_n`` release when the
two synchronizers agree, and one or three cycles after it when they
differ.

After power-up the dividers start from an unknown state and may stop
before ``clk_d2`` ever rose, so the spill output registers would never
see their synchronous reset and could send a line of garbage after the
release. The four-state reset simulation showed this as ``spill_valid``
unknown until the next ``rst_n``. The reset generator therefore clears
the serializer and the spill output registers asynchronously
(``spill_clear_n``) from a register on the top's ``clk_core`` tree. A
twelve-stage thermometer counts the cycles with ``core_sync_rst_n`` low,
and the clear asserts twelve cycles into the reset. The dividers have
then certainly stopped for at least four cycles, even when the island saw
the fall of ``rst_n`` a cycle later. The clear releases on the edge after
``core_sync_rst_n`` rises, one cycle before the first ``clk_d2`` edge when
the synchronizers agree and otherwise on that edge or two cycles before
it, and ``test_mode`` holds it inactive. Its release is timed against
``clk_d2`` as recovery and removal, like any ``clk_core`` to ``clk_d2``
path. In a normal reset those registers are already zero when it acts. At
the release they are zero in every case, and nothing loads them before
the FIFO's read side leaves reset with ``d2_rst_n``.

Paths among ``clk_core``, ``clk_d2`` and ``clk_d4`` are timed in the
default one-edge relationship, with no synchronizer, no false path and no
multicycle. Only ``rclk`` crossings are synchronized.

Clock trees
^^^^^^^^^^^

In a partition the tree builder grows ``clk_core``, ``clk_d4`` and
``rclk`` from their ports. The two SRAMs' clock pins leave their nets
before it runs and join a leaf of the register tree afterwards, picked by
its arrival against the clock's mean, since the tree builder would
otherwise clock them apart from the registers. ``clk_d4`` and ``rclk`` are
then delayed at their ports by delay cells, chosen one at a time, until
their mean latency is within a few tens of picoseconds of ``clk_core``'s.
``clk_d4`` must be so for the 0.5 ns crossing budget, and ``rclk`` because
all three ports carry one clock in ``shift``.

At the top, ``clk_core`` runs from the southwest pad into the west margin,
down to the south margin, east along it and up the vertical channel to the
generator at the crossing of the channels, with a strong buffer next to
the pad and one every 250 um. The tree builder leaves this trunk alone and
builds each generator output's tree below it. Each clock gate of the pool
whose registers spread over more than 300 um is cloned, and its registers
split by halves of their box until each group fits, so that no gated
branch crosses the pool band behind a single weak gate. The SRAMs' clock
pins and the forwarding inverter of ``spill_clk`` join the register tree
after it is built, the inverter on the leaf whose arrival matches the
spill output registers'. The scan inputs get delay chains against the
insertion delay, since a tester may change them at its clock edge.

``clk_core`` is balanced in six skew groups: the tree of each partition
instance (``u_chan0`` to ``u_chan3``), the top's ``clk_core`` tree, and
the generator's island. The island is a group of its own because the
divided clocks start at the dividers, so the dividers must take
``clk_core`` at the trunk's end. Any delay ahead of them adds to every
``clk_d2`` and ``clk_d4`` sink, and the specification's three clock
targets together (skew within a domain, skew between ``clk_core`` and
``clk_d2`` or ``clk_d4`` at each crossing register pair, and insertion
delay from the ``clk_core`` pad to any flip-flop or SRAM, under Timing
budgets) leave no later place for them. The island's registers therefore
cannot be matched to the top's other ``clk_core`` registers. A group that
shares no timed path with the rest of its domain can be balanced on its
own, since skew matters only between registers that a timed path joins.
The project's clock check in the flat timing measures each group per
instance against the skew budget, and it fails when a timed path joins a
register of the island and a register outside it, other than the shift
path through a lockup latch.

Modes
-----

In ``func`` ``test_mode`` and ``scan_en`` are low, the divided clocks run,
``rclk`` runs while the ring is used, and the chip works as described
above. Every ``scan_out`` pin is held low by ``test_mode``, so no chain
reaches a pin that is timed only in ``shift``.

In ``shift`` the tester drives 25 MHz (40 ns) on the ``clk_core`` pad with
``test_mode`` and ``scan_en`` high. The bypass muxes hand ``clk_core`` to
every divided and ring clock net and the pads forward it in place of
``clk_d4`` and ``clk_d2``, the synchronized resets are held inactive by
``test_mode`` after their synchronizers, so ``ring_rst_n`` has no effect,
and ``rst_n`` must be held high, because it still clears the flops of the
reset synchronizers, which lie on the top's chains. Every clock gate is
opened by its test enable on ``scan_en``. There are six scan chains, one in
each partition, crossing its clock domains through lockup latches, and two
in the top, which the flow stitches. The partition does not read
``test_mode``. ``test_mode`` is static, and after a scan session the chip
holds whatever the patterns left, so the tester applies ``rst_n`` and
``ring_rst_n`` before functional use.

Scan chains
^^^^^^^^^^^

The flow swaps every flip-flop for its mux-D scan twin at the floorplan and
stitches the chains after global placement. Flip-flops are grouped by the
clock tree that reaches them, traced back through buffers, inverters and
clock gates to the first other driver, and the smaller groups come first.
Within a group the order is a serpentine over 20 um bands, so that each
link is a short local wire. Where a chain passes from one group to the
next, a lockup latch (``sg13g2_dllrq_1``, reset tied high) sits between the
last flip-flop of one group and the first of the next. It is open while the
launching clock is low, so in ``shift`` it holds the bit for half a cycle
against any skew between the two trees. Neither a chain nor a group ends on
a synchronizer's first stage, whose output must feed its second stage
alone.

========= ====== ========================================== ========= =======
chain     pins   groups in order                            flops     lockups
========= ====== ========================================== ========= =======
partition 0 to 3 clk_d4 (90), rclk (129), clk_core (3,131)  3,350     2
top       4      clk_d4, generator, rclk, clk_d2, clk_core  1,003     4
top       5      clk_core                                   1,004     0
========= ====== ========================================== ========= =======

The top's two chains take the list of all five groups and cut it in the
middle, so chain 4 holds the small groups and the first half of the
``clk_core`` tree. The figures are those of runs chan-f1 and chip-f1. The
top's chain ends pass through an AND gate with ``test_mode``, as the
partitions' do in the RTL.

Resets
------

======================= ======== =========================================
reset                   domain   synchronizer
======================= ======== =========================================
core_rst_n              clk_core rst_n, asynchronous assert, two-flop
                                 synchronous release
core_sync_rst_n         clk_core rst_n, both edges through two flops;
                                 drives the spill output registers as a
                                 synchronous reset
spill_clear_n           clk_core core_sync_rst_n low for twelve cycles;
                                 clears the serializer and the spill output
                                 registers asynchronously
island_rst_n            clk_core rst_n, both edges through two flops in the
                        (island) clock generator's island; stops and
                                 restarts the dividers
d2_rst_n, d4_rst_n      clk_d2,  rst_n, asynchronous assert, two-flop
                        clk_d4   release in their own domain
ring_rst_n (rclk)       rclk     ring_rst_n, both edges through two flops,
                                 synchronous reset
ring_core_rst_n         clk_core ring_rst_n, both edges through two flops,
                                 synchronous reset
======================= ======== =========================================

The reset generator holds one synchronizer per domain next to the clock
generator, and each output is distributed as a timed reset. The clock
generator's island synchronizes ``rst_n`` once more for the dividers.
``core_rst_n`` and ``core_sync_rst_n`` release on the same ``clk_core``
edge, the second at which the reset generator samples ``rst_n`` high (E0
in *Dezful-FCE interface*, Resets).

``rst_n`` resets the ``clk_core``, ``clk_d2`` and ``clk_d4`` domains and
the dividers. When ``core_sync_rst_n`` falls the dividers keep running
until ``clk_d2`` has clocked the spill output registers to zero, and then
stop low at the end of a full ``clk_d4`` period, so no divided or forwarded
clock phase is cut short and ``spill_valid`` falls on a launch edge. A line
that was leaving at that moment is cut off after a whole beat, and the
tester discards a line of fewer than four beats. At the release the
``clk_core`` domain leaves reset on E0, the dividers restart about two
cycles later (see Clocks), and the ``clk_d2`` and ``clk_d4`` domains
leave reset two of their own cycles after that. A reset of
``rst_n`` alone clears the queues, the pool, the spill FIFO and the
working configuration to its reset values, and starts the bucket clear.
The ring keeps its held configuration, and the configuration is not loaded
again until the next update.

``rst_n`` must stay low for at least four ``clk_core`` cycles with
``clk_core`` running, so that ``core_sync_rst_n`` and the island's
synchronizer see it. In the spill unit the write side is reset by
``core_rst_n``, the FIFO read side by ``d2_rst_n``, and the serializer and
the output registers synchronously by ``core_sync_rst_n``, so a line in
flight is either sent whole or cut after a whole beat, and a line granted
before the reset never lowers a count made after it.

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
is not waiting for one. The acknowledge is cleared by the ring reset alone.
While the ring is in reset a partition may take a snapshot, which is
harmless because its acknowledge is held at 0. The ring head takes none.

Reset of each domain
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - cleared
     - kept
   * - ``rst_n`` alone
     - Queues, lookup, walk slots and kept chains, pool (free list, fresh
       counter, stock, buffers, credits), spill FIFO and serializer,
       receive registers, counters, ``drain_done`` and ``clear_done``,
       working configuration (reset values). The dividers stop and
       restart, and the bucket clear runs for 256 cycles after the
       release.
     - Ring shift registers, held configuration, update and capture
       toggles, both edge detectors and the acknowledge, so no update
       fires. Contents of the bucket banks until the clear, and of the
       pool banks, which no link reaches any longer.
   * - ``ring_rst_n`` alone
     - Ring shift registers (configuration fields to their reset values,
       status fields to zero), held configuration, update and capture
       toggles, pending capture, acknowledge. The configuration load is
       blocked while it is low.
     - Working configuration, traffic, every counter, the drain and the
       bucket clear in progress.
   * - both, at power-up
     - Everything above. The ring is undefined until ``ring_rst_n`` has
       been applied with ``rclk`` running. The working configuration takes
       its reset values, so records are accepted after the bucket clear
       without any ring access.
     - Nothing. The SRAMs start with undefined contents, which the bucket
       clear and the fresh counter make harmless.

Floorplan
---------

Partition
^^^^^^^^^

In a partition at R0, bank 0 sits flush with the south-west corner,
mirrored (MX) so that its pins face north, and bank 1 sits flush with the
north-west corner at R0 so that its pins face south. Each bank has a 20 um
halo. The logic fills the 722 um between the banks and a 176 um strip along
the east edge. The fail pins are on the west edge at mid-height, and the
clock, reset, ring and test pins on the east edge at mid-height, both on
Metal3. The 146 pool port pins are on the north edge in the east strip, on
Metal2 and Metal4 at 0.96 um pitch, and end 8 um short of the north-east
corner.

The partition routes signals on Metal2 to Metal5. Its grid is Metal1
rails, TopMetal1 straps in pairs at 75.6 um pitch, which are its supply
pins, and Metal5 stripes at 12 um pitch over the banks, which join the
banks' Metal4 supply pins to TopMetal1. The gaps between the TopMetal1
pairs stay free, and the partition's abstract shows them.

Chip
^^^^

``u_chan0`` is north-west and ``u_chan1`` south-west, both at R0.
``u_chan2`` is north-east and ``u_chan3`` south-east, both mirrored (MY).
The channels between them are 50 um, and the array is centred in the core
40 um above its south edge. Every partition's clock ports then face the
vertical channel at its own mid-height, about 530 um from the crossing of
the channels, where the clock generator's cells are fenced, and every north
edge's pool ports lie within about 150 um of the vertical channel. The
buses of ``u_chan1`` and ``u_chan3`` run north through the vertical channel
on Metal2 and Metal4 and over the inner 400 um of ``u_chan0`` and
``u_chan2`` on TopMetal1, between their straps. A 50 um channel has about
210 vertical tracks below TopMetal1, and the two buses of about 150 signals
do not fit in it alone.

The top's logic and memories form a strip along the north side of the
array. From south to north it has 30 um of space, pool banks 0 and 1 (MX,
pins up) at the two ends with about 400 um between them through which the
buses arrive, the 124 um pool band (port buffers, arbiters, bank read
registers, allocator), pool banks 2 and 3 (R0, pins down into the band),
the spill buffers (MX, pins up) with about 565 um between them, and the
spill band against the north pads. Core margins of 40 um on the west, east
and south carry the clock trunk from the southwest pad, the pad
connections and the repeaters.

The top routes signals up to TopMetal1 and keeps TopMetal2 for power. A
TopMetal1 and TopMetal2 ring between pads and core is fed by the core
supply pads, and TopMetal2 straps cross the whole core and meet the
partitions' TopMetal1 straps and the top's own TopMetal1 stripes. The top's
SRAMs get Metal5 stripes over their Metal4 supply pins, as in the
partition.

Pads
^^^^

The pad ring takes 350 um on each side of the core: 70 um from the die
edge to the bond pads, 70 um of bond pad, the 180 um I/O cell and 30 um to
the core. A pad is 80 um wide, so the present die has 26 pad slots on the
north and south edges and 33 on the west and east.

====== ========================================================== ===== =====
edge   pads, in order (west to east, south to north)              used  slots
====== ========================================================== ===== =====
west   ``clk_core``, fail1, two supply pairs, ``fmt_clk_w``,      32    33
       fail0, two supply pairs
east   fail3, two supply pairs, ``fmt_clk_e``, fail2, two supply  31    33
       pairs
north  two supply pairs, ``spill_data[7:0]``, ``spill_clk``,      26    26
       ``spill_data[15:8]``, ``spill_valid``, two supply pairs
south  one supply pair of each kind, ring pins, ``rst_n``,        25    26
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
====== ========================================================== ===== =====

A supply pair here is a core pair (VDD, VSS) and an I/O pair (IOVDD,
IOVSS), four pads. The north edge is full with 18 signal pads and two of
each pair. The south edge has 21 signal pads, which leave room for only
one core and one I/O pair, while every other edge has two of each.

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a later change in metal alone finds
gates, flops and antenna diodes near the logic it changes. We aim for
about 2% of each level's synthesized cells without buffers and ties: 320 in
a partition (of 15,982) and 180 in the top (of 9,093). They stand in
clusters, and every register of the level must have a spare within 150 um.
Placement puts a cluster at the register nearest the centre of each 200 um
square that holds registers, and adds one at any register still farther
than 150 um from a cluster (in the top, one inside the clock generator's
fence, whose registers lie 500 um from any other logic). A partition then
has 25 clusters of 12 or 13 cells, and the top 28 clusters of 6 or 7,
because the top's registers are spread thinly along the strip, the margins
and the generator.

A cluster takes its cells in this order, and a cluster of n cells has the
first n:

===== ======================== ==========================================
order cell                     use in a metal change
===== ======================== ==========================================
1     ``sg13g2_inv_1``         inversion, a polarity fix
2     ``sg13g2_nand2_1``       two-input logic
3     ``sg13g2_nor2_1``        two-input logic
4     ``sg13g2_sdfrbpq_1``     a register, with reset and scan pins
5     ``sg13g2_antennanp``     an antenna diode for a rerouted input
6     ``sg13g2_mux2_1``        a select or a bypass
7     ``sg13g2_a21oi_1``       AND-OR, three inputs
8     ``sg13g2_o21ai_1``       OR-AND, three inputs
9     ``sg13g2_sdfrbpq_1``     a second register
10    ``sg13g2_xor2_1``        a parity or compare bit
11    ``sg13g2_buf_1``         a small buffer, or a hold delay
12    ``sg13g2_buf_4``         a buffer for a long rerouted net
13    ``sg13g2_antennanp``     a second diode
14    ``sg13g2_dlygate4sd3_1`` a hold delay
15-17 inverter, NAND2, NOR2    again
===== ======================== ==========================================

Release 1.2's clusters stop at 13 cells, so the delay cell and the
entries after it serve only a larger cluster, and ``sg13g2_buf_1`` is the
hold delay at hand.

Counters, the register ring and the lookup's control get no extra
clusters. The 150 um reach already puts a cluster beside each of them, and
their registers do not cluster more tightly than the rest of the level.
The diodes are there because a metal-only change cannot add one: a spare's
input routed a few hundred microns can break an antenna rule, and the
top's release 1.1 needed 789 diodes. A partition has 45 of them and the
top 28.

Spare cells are named ``chan_spare_CC_NN`` in a partition and
``top_spare_CC_NN`` in the top (CC the cluster, NN the cell), and their tie
cells ``..._CC_tieN``. Every input of a spare but a flop's clock is held low
by a tie cell of its cluster, at most eight inputs a tie, and every output
stays open. A spare flop's reset is held active, so its output stays low
and it draws only clock power. The spares are created after global
placement and fixed there (``FIRM``), and detailed placement legalizes the
other cells around them. Spare gates, diodes and their ties are marked
dont_touch once their supply pins are joined, because global_connect skips
dont_touch cells; repair, the hold stage and the repair rounds after
routing then neither resize, remove nor buffer them. Spare flops are left
free, because a dont_touch flop stops the tree builder, and each flop's
clock pin is on the ``clk_core`` net of its level before the tree is
built, so that the tree builder gives it a leaf like any other register.

Spare flops stay off the scan chains. A metal change that puts one to use
would otherwise have to cut it out of its chain, and that changes the
chain's length, the scan description and every pattern written for
release 1.2. A spare's own faults matter only once it is used, and the
change that uses it can stitch it in then. The floorplan check counts a
flop as a spare only by its name and with its data, scan data and scan
enable all on tie cells, and fails an ordinary flop off its chain whatever
its name.

The flow writes the spare table (instance, master, location, orientation
and cluster) at placement, and ``make spare-check`` compares each level's
final database with it, checks supplies, marks, ties, clocks and open
outputs, and measures the reach.

Metal revision
^^^^^^^^^^^^^^

Bits 31:29 of the ring head carry ``metal_rev``. Each bit has a high and a
low tie cell of its own, kept through synthesis, the floorplan's tie repair
and the project's tie merge, and fixed beside the bit's ring register
(``u_ring_head.shift[29]`` to ``[31]``). The RTL parameter ``METAL_REV``
picks the tie that drives the bit, and the other tie's output stays open,
so a new value needs only the bit's net moved from one tie's output to the
other's on Metal1 and above. Release 1.2 reads 0.

Sizes and margins
-----------------

Area
^^^^

========================================= ============================= ====================
item                                      size                          source
========================================= ============================= ====================
RM_IHPSG13_1P_256x64 (bucket, pool bank)  784.48 x 118.78 um, 93,180    kit LEF
                                          um2
RM_IHPSG13_2P_256x32 (spill FIFO)         702.83 x 136.97 um, 96,267    kit LEF
                                          um2
partition cells                           15,982 synthesized without    run chan-p7
                                          buffers and ties, 18,886
                                          placed
partition cells and banks                 533,118 um2 (52.0% of the     run chan-p7 and the
                                          frozen outline)               frozen outline
of which the two banks                    186,361 um2                   kit LEF
partition outline at 52%                  1,012.80 x 1,013.04 um,       derived
                                          1,026,007 um2
top SRAMs (four pool banks, two spill)    565,255 um2                   kit LEF
top cells                                 about 9,000                   estimate
========================================= ============================= ====================

The partition outline was first sized from the estimate of 16,000 cells
(about 290,000 um2 with 15% scan flip-flops) and the two banks at 52%,
which gave 960.48 by 960.12 um. Run chan-p7 placed the partition at 58% of
that square. At RTL freeze the outline is fixed from the placed area of
run chan-p7 (346,757 um2 of cells and 186,361 um2 of banks), whose RTL is
the frozen one apart from the spill unit at the top. At 52% that area
needs a square of 1,012.5 um, rounded up to whole sites and rows: 2,110
sites of 0.48 um by 268 rows of 3.78 um, or 1,012.80 by 1,013.04 um. The
array, core and die follow from it.

================ ======================= ===========================
                 first plan (960 um)     frozen (1,012.80 um)
================ ======================= ===========================
array            1,971 x 1,970 um        2,075.6 x 2,076.1 um
top strip        630 um                  630 um
core             2,050 x 2,640 um        2,156 x 2,746 um
die              2,750 x 3,340 um        2,856 x 3,446 um,
                                         9,841,776 um2
north, south     26 slots                27 slots
pad slots
================ ======================= ===========================

The core is the array plus 40 um margins on the west, east and south and
the top strip on the north. The strip is 2,050 by 630 um, about
1,290,000 um2, and holds 565,000 um2 of SRAM and about 160,000 um2 of cells
(9,000 cells, estimate), which leaves the pool band and the spill band
room for the buses and repeaters.

Timing budgets
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - item
     - budget
     - plan
   * - clock insertion, ``clk_core`` pad to the farthest flip-flop or SRAM
     - 6.0 ns
     - pad 0.3, trunk to the crossing 1.3, generator 0.5, route to the
       partition ports 0.4, the partition's own tree 1.6, about 4.1 ns at
       the slow corner (the fail-input derivation under Constraints takes
       the pad at 0.2 ns and so 4.0 ns)
   * - skew within a domain
     - 0.8 ns
     - SRAM clock pins on the register tree; any early SRAM clock used for
       hold counts here
   * - skew ``clk_core`` to ``clk_d2`` or ``clk_d4`` at each crossing pair
     - 0.5 ns, both modes
     - matched branches from the generator in both modes, and the
       partition's ``clk_d4`` tree built to ``clk_core``'s latency
   * - SRAM read, clock to captured data
     - 7.14 ns
     - 5.3 ns access at the slow corner, which leaves about 1.6 ns for the
       0.2 ns uncertainty, setup and route, so every read register (L2 in
       the lookup, the bank read register in the pool) sits within 50 um
       of its SRAM's pins
   * - pool read round trip
     - 6 cycles
     - 5 register stages, so one output register can be added in the top
       if the return route needs it
   * - fail inputs
     - 28.56 ns
     - ``fmt_clk`` leaves about 6 ns after the ``clk_core`` pad edge, the
       data arrives 12 ns after that, and the capture edge comes about
       32.6 ns after the pad edge, so about 13 ns are left (derived under
       Constraints, Fail inputs)
   * - spill outputs
     - 5.7 ns before, 2.0 ns after the rising ``spill_clk`` edge
     - the data may change from 5.14 ns before to 1.44 ns after the
       falling ``spill_clk`` edge, which is the launch edge, less 0.2 ns
       of uncertainty (derived under Constraints, Spill outputs)
   * - static IR drop
     - 3% per rail
     - 1.5% in the top and 1.5% in each partition, because their drops add
   * - channel throughput
     - 16 cycles per record
     - 11.50 on the worst channel in bench run ``test=workload`` (see
       Service and queue depth)

Protocol models
---------------

The overflow pool's sharing and ordering rules and the lookup pipeline
were model-checked in Murphi before their RTL settled (``make model``,
with the Debian package rumur, outside CI). Each model runs at the
smallest size at which requests collide, and its first lines list what
it leaves out.

=================== ========================================== ==============
model               size                                       result
=================== ========================================== ==============
pool protocol       one partition with its port against the    no error,
                    pool, the other partitions as competing    7,253,793
                    APPEND, FREE and EVICT traffic; two        states, 79 s
                    buckets, two walk slots, three pool lines,
                    chain limit 3, three credits, a spill FIFO
                    of one entry
lookup pipeline     three buckets over both banks, two row and no error,
                    column values, chain limit 2, two pool     6,637,754
                    lines, the pipeline cycle by cycle with    states, 40 s
                    squash, forwarding and the kept chains
lookup pipeline,    two buckets and three values, where chains no error,
chains              fill up and rotate                         769,400
                                                               states, 4 s
=================== ========================================== ==============

The pool model checks that a request into a full port buffer never
happens, that responses come in request order, that every line is in
exactly one chain, on the free list, unused or in flight, that a watched
record is held exactly once whenever the traffic is quiet, that no chain
exceeds its limit, and that no state is stuck. The pipeline model checks
that a read and a write never meet in one bank, that no record compares
against a line that an older record will still write or while a walk slot
owns its bucket, that a record needing a slot finds one idle, that a
slot's bucket write finds a free write cycle, that no merge is lost and
that no state is stuck. Each check was seen to fail on a model with one
rule changed (``make -C model variants``, nineteen variants). Neither
model covers the drain's interleaving with later records at cycle level,
the bucket clear or a configuration change; those are covered by the
bench runs ``test=drain`` and ``test=reset``.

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
``clk_d2`` tree as the inverter. Where placement leaves a register away
from its pad, its wire and the pad's 37 fF input give the pad a slow edge,
and the pad's delay grows by about 0.45 ns per ns of that slew at the slow
corner. After the clock tree, every output pad that a register drives
therefore gets a buf_8 beside its input, so that each data pad sees an
edge as sharp as the clock pad's inverter gives.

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
check against the partition's timing view enforces this.

The partition's Liberty views give every input's setup and hold constraint
as one number, taken at a sharp edge, and the partition's input path then
depends on the edge the top delivers. A slow edge makes the input buffer
and the hold delay cells behind it slower (about 0.4 ns per ns of slew at
the slow corner), which the views do not show. Each data input of the
views therefore carries a max_transition of 0.5 ns, so that the top's
repair and sign-off hold the edge within the range where the views are off
by at most about 0.2 ns, and the flat timing measures what remains.
``test_mode`` and the supplies carry no limit: no cell of the partition
reads ``test_mode``, and case analysis holds it in every mode, so its slew
times nothing and no repair would buffer it. The
top drives every net that runs more than 300 um from its logic to a
partition through a buf_16 placed beside the net's driver, since nothing
can be placed over the array or in its channels along the way.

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

As built
--------

This section gives the design as the flow builds it and the measured
figures against the plan above. The partition's figures are those of run
chan-f11 (release 1.1, equal to run chan-f8 of release 1.0) and the
top's those of run chip-h2 (release 1.1), each with the run that made it;
sign-off figures come from
``signoff run``, flat figures from the project's flat timing of both final
netlists and SPEFs.

Floorplan
^^^^^^^^^

The floorplan is the one planned above: the partition's outline of
1,012.80 x 1,013.04 um with bank 0 flush in the south-west corner (MX) and
bank 1 in the north-west corner, the 2x2 array with 50 um channels, the
top strip of 630 um with the pool banks, the pool band, the spill buffers
and the spill band, and a die of 2,856 x 3,446 um with the pads in the
order given under Pads. The partition places 22,225 cells after routing
and the top 15,767, 104,667 in
the chip with the pad ring's cells (``make cells``, runs chan-f11 and
chip-h2).

Clock structure
^^^^^^^^^^^^^^^

- The ``clk_core`` pad in the south-west corner drives a trunk along the
  west and south core margins to the generator's fence at the crossing of
  the channels. The generator's registers (the dividers, the reset age and
  the generator's synchronizer of ``rst_n``) form the island: they hang on
  two buf_16 twins of the trunk's last buffer, and the generator's own
  gates and its lockup latch are fenced beside them.
- Behind the bypass muxes, one branch a side runs up the vertical channel
  and ends in a buf_16 between the side's two partitions, which drives
  their ``clk_core`` pins; ``clk_d4`` has the same structure, so that each
  partition's two clock pins arrive within its pin budget.
- The top's own ``clk_core`` and ``clk_d2`` trees are built by the tree
  builder from the mux outputs, with the SRAMs' clock pins joined to the
  register tree after it is built. The ``clk_core`` tree is then balanced
  by the clock step: the gated tree joins the branch one repeater earlier,
  each clock gate's first buffer stands beside the gate, late gates move
  to earlier leaves, the register tree is delayed to a floor 0.55 ns
  before the 98th percentile of the sinks, and early SRAM pins move to
  register leaves of like arrival.
- The top's ``clk_d2`` tree is matched to the ``clk_core`` registers that
  it exchanges data with (the spill unit's own and the reset generator's
  spill clear), not to the mean of the top's ``clk_core`` tree: delay
  cells ahead of its branch buffer bring the middle of the crossing pairs'
  skews to zero, once at the clock step on the placement estimate and
  again on the extracted parasitics before the first repair after
  routing, since the estimate reads the gated tree's long wires short.
  In ``shift`` the same tree carries ``clk_core``, so the match also sets
  where its sinks stand within the top's group.
- Inside the partition the tree builder builds ``clk_core`` with the banks
  on the register tree, and ``clk_d4`` is delayed to ``clk_core``'s
  latency.

The clock structure above is that of commit ed30984, built as run chip-h2
(release 1.1, routed, extracted and signed off); run chip-h1 (the island
with the former match of ``clk_d2``) and release 1.0's run chip-g7 are
given beside it.

==============================================  ===============  ===============  ==========
figure (flat timing, func unless named)         chip-h2 slow     chip-h2 fast     limit
                                                (chip-h1 slow,
                                                chip-g7 slow)
==============================================  ===============  ===============  ==========
partition ``clk_core`` insertion, u_chan0..3    4.216-4.246      -                6.0 (slow)
partition ``clk_core`` skew                     0.223            0.107            0.8
partition ``clk_core`` skew in ``shift``        0.296-0.315      0.144            0.8
partition ``clk_d4`` insertion / skew           4.034 / 0.044    - / 0.028        6.0 / 0.8
partition crossing ``clk_d4`` to ``clk_core``   0.209-0.212      up to 0.133      0.5
top ``clk_core`` insertion / skew               4.393 / 0.664    - / 0.325        6.0 / 0.8
                                                (4.589 / 0.584,
                                                4.633 / 0.943)
top ``clk_core`` skew in ``shift``              0.664            0.325            0.8
                                                (0.828, 0.943)
top ``clk_d2`` insertion / skew                 4.235 / 0.441    - / 0.197        6.0 / 0.8
generator's island insertion / skew             1.284 / 0.003    - / 0.003        6.0 / 0.8
                                                (1.244 / 0.005,
                                                4.530 / 3.280)
timed paths between the island and other trees  0 pairs          0 pairs          none
top crossings ``clk_core``-``clk_d2``           -0.095, +0.125   -0.079, +0.078   0.5
                                                (-0.485 +0.530;
                                                +0.455 -0.438)
north / south partition pins, ``clk_core``      0.102 / 0.099    -                0.15
behind ``clk_d4``
==============================================  ===============  ===============  ==========

Every figure meets the plan. In ``shift``, where every clock is
``clk_core``, the top's group spans the former ``clk_d2`` sinks and still
reads 0.664 ns: its ends are those of ``func`` (``u_pool/first_result[1]``
and ``u_spill.write_word[61]`` behind the spill unit's write gate). A
crossing skew counts the capturing register's clock arrival minus the
launching one's; in run chip-h1 the ``clk_d2`` tree reached the spill
unit's registers up to 0.530 ns before the ``clk_core`` registers they
feed.

Budgets against the measured timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================  ==============  =============================  =========
budget                            planned         measured (slack, ns)           run
================================  ==============  =============================  =========
fail inputs at the chip pins      12.0 / 2.0 ns   setup +10.35 slow, hold        chip-h2
                                                  +3.81 fast
fail inputs at the partition      20.0 / 2.0 ns   setup +7.71 slow, hold +2.00   chan-f11
                                                  fast
spill outputs                     5.7 / -2.0 ns   setup +0.135 slow (final       chip-h2
                                                  reports), hold +4.81 fast
ring in at the chip pins          20.0 / 0.0 ns   setup +22.02 slow, hold        chip-h2
                                                  +0.686 fast
ring out at the chip pin          20.0 / 0.0 ns   setup +19.27 slow, hold        chip-h2
                                                  +3.58 fast
partition pool port, responses    3.6 / 0.0 ns    boundary setup +0.048 slow     chip-h2
                                                  (flat), hold +0.198 fast
================================  ==============  =============================  =========

Each row gives the worst slack of the paths that its budget constrains
and no others: the chip's ports from the final reports (``make
final-reports``), one corner a session, the partition's from its own
final reports, and the pool port from the flat timing's boundary region
(paths from the top's registers into the partitions' registers). The worst
slack over all endpoints, per mode and corner, is sign-off's (*Dezful-FCE*,
Targets and results). The spill outputs and the pool port keep the least room: 0.135 ns
and 0.048 ns at the slow corner.
