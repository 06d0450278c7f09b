Dezful-FCE design review
========================

The plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. Each of them
worked concrete cases through it, and every fault below was shown with
such a case. A second reading of the plan and the requirements added
R9 to R13, the specification work added R14 to R16, the four-state
reset simulation found R17, and the protocol models found R18 to R23 in
the specification as first written. A reading of the release 1.2 work
(spare cells and the metal revision) against the sign-off command, the
flow and the own checks added E1 to E5, and its first record added E6
to E8. The fix of each
row is part of *Dezful-FCE specification*, and the last column names the
bench run, model or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 38 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two records for one bucket issue a cycle apart. The first misses at
       L3 and sends APPEND, while the second has already read the old
       bucket line. Both append, the second link write overwrites the
       first, and the first pool line holds a fail that no chain reaches,
       so it is never spilled or freed. Evictions race the same way.
     - A record that needs the pool moves into a walk slot and marks its
       bucket busy. Younger records in L1 and L2 are squashed and issued
       again, and no record issues while its bucket is busy.
     - bench run ``test=hazards``; the lookup pipeline model
   * - R2
     - high
     - Records for bank 0 issue three cycles apart. The older one's L4
       write and the younger one's L1 read fall in one cycle of a
       single-port SRAM, so either the merge is lost or the read returns
       the other line.
     - Each bank alternates read and write cycles, and a record issues
       only into a read cycle. Walk-slot writes take free write cycles.
     - bench run ``test=hazards`` at every spacing; the lookup pipeline
       model
   * - R3
     - high
     - After power-up, or after ``rst_n`` alone, the bucket banks keep old
       lines whose links point into the pool while the fresh counter and
       free list restart. A stale link reaches a line that another channel
       is later given, and two chains share it.
     - Each channel clears both bucket banks after ``core_rst_n`` releases
       (256 cycles) and refuses records until the clear ends, counting
       them.
     - bench run ``test=reset``; gate-level runs from random SRAM
       contents
   * - R4
     - high
     - One site fails a whole column, so every record is a new address.
       Once the pool is used up, a serial walk takes 18 to 22 cycles per
       record and the queue overflows after about 200 records.
     - Two walk slots, four credits per port and a ``pool_empty`` level
       that skips the failing APPEND. Service cycles per case are derived
       in the specification.
     - bench run ``test=workload`` with ``FIGURE cycles_per_record``
   * - R5
     - medium
     - In ``shift`` the bypass muxes hand ``clk_core`` to the divided nets
       without the dividers' clock-to-output, while ``clk_core`` keeps its
       matching delay, so crossing skew starts near 0.4 ns of the 0.5 ns
       allowed.
     - The bypass inputs are taken after ``clk_core``'s matching delay, so
       every branch leaves the generator with the same delay in both
       modes.
     - the crossing skew script in both modes, per partition instance
   * - R6
     - medium
     - ``rst_n`` falls 2 ns after a ``clk_d2`` rise. An asynchronously
       reset divider ends the ``clk_d2`` high phase early, ``spill_clk``
       rises about 4.5 ns early and ``spill_data`` clears while the tester
       samples.
     - The dividers and the spill output registers take a synchronized
       reset as a synchronous reset.
     - bench run ``test=spill_reset``
   * - R7
     - medium
     - A capture arrives as the drop counter goes from 0x00FF to 0x0100,
       and the ring shifts out a torn value such as 0x01FF.
     - Status is frozen in a ``clk_core`` snapshot on a synchronized
       request and loaded into the ring after an acknowledge synchronized
       into ``rclk``. The crossing is listed as qualified.
     - bench run ``test=capture``; sign-off crossings
   * - R8
     - medium
     - The tester loads a seed, then pulses ``ring_rst_n`` in mid-traffic.
       The update toggle clears, the ``clk_core`` side sees an edge and
       loads the reset values, so records hash to other buckets and
       stored fails are duplicated.
     - The ``clk_core`` side of the update crossing is reset by the ring
       reset alone, blocks the load while it is asserted, and follows the
       synchronized level meanwhile.
     - bench run ``test=ring_reset``
   * - R9
     - high
     - A full four-line chain, and the site keeps reading the cell held in
       the third pool line. Each record costs 2 + 3 x 5 = 17 cycles, the
       second slot cannot help because the bucket is busy, and the queue
       fills after about 544 records. New addresses that share a full
       bucket take 22 cycles each.
     - A walk slot keeps the last walked chain's pool lines and addresses,
       so the next record for that bucket compares there without reading
       the pool again.
     - bench run ``test=workload`` (both streams)
   * - R10
     - high
     - After one update the update toggle is 1. ``rst_n`` alone resets the
       ``clk_core`` synchronizer to 0, and after release the 1 looks like
       a new update that reloads the held configuration and repeats a held
       drain command. After an even number of updates nothing loads. The
       status toggle has the same fault in the other direction.
     - The toggles and edge detectors of both crossings belong to the ring
       reset alone, so ``rst_n`` always leaves the reset configuration.
       The status path returns the request level as its acknowledge, and
       the ring loads a snapshot only while its own capture is pending.
     - bench runs ``test=ring_reset`` (after an odd number of updates)
       and ``test=reset`` (after an even number)
   * - R11
     - high
     - The dividers sample an asynchronously asserted reset, which can
       leave a runt pulse on ``clk_d4`` and ``fmt_clk``, and a clean sample
       still cuts a ``clk_d4`` high phase in half. Held low, ``clk_d2``
       never clocks the spill output registers' synchronous reset, so
       ``spill_valid`` can stay high through the reset.
     - Both edges of the dividers' reset are synchronized. The dividers
       run on until ``clk_d2`` has clocked the spill outputs to zero and
       stop at the end of a full ``clk_d4`` period.
     - bench run ``test=spill_reset`` (pulse widths at the pins)
   * - R12
     - high
     - A burst leaves 20 records in the queue and the tester starts a
       drain. Depending on how drain and queue share the lookup, the last
       record is stored unspilled or all 20 are stored after the drain,
       and nothing tells the tester when the drain has ended.
     - The drain starts once every record received before the command has
       finished, later records issue between buckets, and a ring status
       bit is set when the drain's last line has left the spill port.
     - bench run ``test=drain``
   * - R13
     - high
     - ``ring_rst_n`` falls just before a ``clk_core`` edge while the
       update synchronizer's output and its history are both 1. Cleared
       asynchronously at slightly different times, they differ for a
       moment and load ring bits that are themselves being cleared.
     - The ring reset is synchronized on both edges into ``clk_core`` and
       ``rclk``. The ``clk_core`` side blocks the load two cycles after
       the pin, and the ``rclk`` side clears its toggles no earlier than a
       whole ``rclk`` cycle after the pin.
     - bench run ``test=ring_reset``
   * - R14
     - medium
     - The plan sets no rule for a ring reset that is shorter than the
       synchronizers, or for a stopped ``rclk`` during it, in which case
       the ``rclk`` side never clears.
     - ``ring_rst_n`` must be low for at least four ``rclk`` cycles with
       ``rclk`` running, as the interface states.
     - none; a rule for the tester
   * - R15
     - medium
     - A drain must know when its last line has left the chip, but the
       spill FIFO is shared by all channels and may never empty while
       another channel evicts.
     - The spill unit counts each port's lines from grant to the fourth
       beat and gives each partition its own ``spill_busy``.
     - bench run ``test=drain``
   * - R16
     - low
     - The plan gives no measure for the required service rate that a
       bench can read at the pins.
     - Each partition counts busy cycles and processed records, readable
       on the ring, and the workload run prints their worst ratio.
     - bench run ``test=workload``
   * - R17
     - medium
     - After power-up the dividers start from an unknown state and can stop
       low before ``clk_d2`` ever rose. The spill serializer and output
       registers, reset synchronously on ``clk_d2``, then keep their
       power-up state and can send a line of garbage after the release.
     - Twelve cycles into a reset, with ``clk_d2`` held low, a register in
       the clock generator clears them asynchronously. It releases a cycle
       before the dividers restart.
     - the four-state reset simulation (``make four-state``); the clock
       generator's unit bench
   * - R18
     - high
     - A bucket holds A, B is appended in pool line p, the pool runs empty and
       C misses. Evicting the two-line chain as first written moves B into
       the bucket line without a link and writes C into p with a link to
       itself, so p is lost.
     - The bucket line takes the second line with its link set to the
       freed line, and WRITE_LINK to the old tail is sent only for chains
       of three lines or more.
     - the lookup pipeline model (chains run); bench run ``test=pool_spill``
   * - R19
     - high
     - Slot 0 appends B after A. A record C for the bucket goes to slot 1,
       which reads p and merges C. D goes back to slot 0, which merges from
       its old kept copy of p, and C's merge is lost.
     - A record goes to the idle slot that keeps its bucket's lines, so at
       most one slot ever holds a copy of a chain.
     - the pool protocol model; bench runs ``test=hazards`` and ``test=drain``
   * - R20
     - medium
     - Three buckets each need a walk while the pool holds back its answers,
       and the third record reaches L3 with both slots busy and nowhere to
       go.
     - A record issues only while a walk slot is idle.
     - the lookup pipeline model; bench runs ``test=hazards`` and ``test=drain``
   * - R21
     - medium
     - A slot's link write waits for a write cycle of its bank while hits
       to another bucket of that bank fill every write cycle, so the first
       bucket stays busy without bound.
     - No record issues while a slot waits for a bucket write cycle.
     - the lookup pipeline model; bench run ``test=drain``
   * - R22
     - medium
     - The free list is L1, L0. The stock takes L1 and the manager reads
       L0's link. L1 is appended and freed again before the read returns,
       and the late link would be taken as the new head's.
     - A returning link is taken only while the line that was read is still
       the head.
     - the pool protocol model; bench run ``test=pool_spill``
   * - R23
     - medium
     - A drain frees line a in the cycle in which another channel's APPEND
       takes the list head h. If both act on the head, a links to h, which
       is already allocated.
     - APPEND takes lines only from the stock, never the head that a FREE
       of the same cycle links behind the freed line.
     - the pool protocol model; bench run ``test=pool_spill``
   * - E1
     - high
     - A comparison of base layers between two GDS files, written by the
       project, would judge a metal-only change beside sign-off's own
       frozen check of the base layers, as a copy of that check.
     - No own comparison. The next metal-only change is held to release
       1.2 by sign-off's frozen check from release 1.2's final database,
       which ``make`` rebuilds byte for byte.
     - release 1.2's rebuild from a clean checkout (*Release 1.2* record);
       the next release's sign-off
   * - E2
     - high
     - A spare flop with its clock pin open or tied is an unclocked
       register, and a dont_touch spare flop stops the tree builder. A
       dont_touch spare gate is skipped by global_connect, so its supply
       pins stay open and the grid check fails.
     - Spare flops are left free, each with its clock pin on its level's
       ``clk_core`` net before the tree is built, so that it gets a leaf.
       Spare gates, diodes and ties are marked dont_touch only after their
       supply pins are joined.
     - ``make spare-check`` (``spares.clocks``, ``spares.marks``,
       ``spares.supplies``, which reject ``spare_unclocked`` and
       ``spare_supply_open``); the flow checks and sign-off's grid and
       clocks on both levels
   * - E3
     - medium
     - Spare scan flops kept off the chains fail the floorplan check's scan
       coverage, and a check that simply skips them by name would pass an
       ordinary flop off its chain.
     - Spare flops stay off the chains. The floorplan check counts a flop
       apart only by its name together with its data, scan data and scan
       enable on tie cells.
     - ``make check-floorplan`` on both levels, rejecting ``scan_skip`` and
       ``scan_spare_named``
   * - E4
     - high
     - The metal revision's tie cells, kept through synthesis, are replaced
       by the floorplan's tie repair or merged by the project's tie merge,
       so the metal-programmable points never reach the GDS. A bench that
       reads the field as 0 passes with the field unwired, since the bits
       read 0 anyway.
     - Both ties of each bit are marked dont_touch before the floorplan
       with their supplies joined, left out of the tie merge and fixed
       beside the bit's ring register. The value is a parameter, and the
       chip bench runs at 0 and at 5.
     - ``make spare-check`` (``metal_rev.bit0`` to ``bit2`` on the final
       database, rejecting ``metal_rev_lost``); ``make metal-rev`` (value 5,
       with the unwired copy rejected); sign-off's bench at 0
   * - E5
     - medium
     - A metal-only change routes a spare's input a few hundred microns and
       breaks an antenna rule. The usual fix inserts a diode, a base-layer
       change that the frozen check rejects. The top needed 789 diodes in
       release 1.1.
     - Spare antenna diodes in each cluster: 45 in a partition, 28 in the
       top.
     - the spare tables of release 1.2; the next release's antenna and
       frozen checks
   * - E6
     - medium
     - The scan shift trace and the scan description count the spare flops
       as scan flops on no chain and fail, although the floorplan check
       counts them apart; release 1.2's first ``make signoff`` failed
       scan-shift on the partition's 50 spare flops.
     - Both count a flop apart by the floorplan check's rule: its name and
       its data, scan data and scan enable on tie cells.
     - ``make scan-shift`` and ``make scan-description`` on release 1.2's
       netlists, each of which still rejects its spoiled netlist
   * - E7
     - medium
     - The partition views' input slew limit also lands on ``test_mode``,
       which no cell of the partition reads and which case analysis holds
       in every mode. No repair buffers such a net, and sign-off failed the
       top on 0.97 ns at two partitions' ``test_mode`` pins.
     - The views leave ``test_mode`` and the supplies without the limit
       (VIEW_UNLIMITED_INPUTS); the abstract stops if a name in that list
       is no input of the view.
     - sign-off's electrical check of the top (release 1.2)
   * - E8
     - medium
     - A register far from its output pad drives the pad's 37 fF input over
       its wire with a slow edge, and the pad's delay grows with that
       slew. With the spare clusters in the spill band, spill_data[4]
       reached its pad with 0.53 ns and missed the output budget by 0.014
       ns.
     - After the clock tree, every output pad that a register drives gets
       a buf_8 beside its input.
     - sign-off's slack check of the top (output_setup, release 1.2)
