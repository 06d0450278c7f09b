Dezful-FCE interface
====================

This page gives what the tester and the board see of Dezful-FCE: its pins,
their timing, the fail and spill protocols and the register ring. The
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
than ``sg13g2_buf_4`` on each input.

Scan chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 3
are those of ``u_chan0`` to ``u_chan3``, and chains 4 and 5 are the top's.

Fail port
---------

The formatter launches on the rising edge of ``fmt_clk_*`` and the chip
samples on the next one. A record is four beats with ``failN_frame`` high
in the first. See the record format in the specification.

======================================= ===================================
input                                   outcome
======================================= ===================================
four beats, frame only in the first     record accepted, or dropped when
                                        the queue is full
frame high in beat 1, 2 or 3            frame error counted, partial record
                                        dropped, this beat starts a record
frame low with no record open           idle
record completed during ``rst_n`` low   lost, nothing counted
record completed during the bucket      refused and counted
clear or with ``enable`` low
======================================= ===================================

The first record that can be accepted after ``rst_n`` is the one completed
after ``clear_done`` is set, which is 256 ``clk_core`` cycles after the
``clk_core`` domain leaves reset.

Spill port
----------

``spill_data`` and ``spill_valid`` change on the rising edge of ``clk_d2``
and the tester samples them on the rising edge of ``spill_clk``, half a
``clk_d2`` period later. A line is four consecutive beats with
``spill_valid`` high, most significant beat first. Lines may follow back to
back, so the tester counts beats in groups of four from the rising edge of
``spill_valid``. ``rst_n`` can end a line early; ``spill_valid`` then falls
on a ``clk_d2`` launch edge after a whole beat, and the tester discards a
group of fewer than four beats.

Register ring
-------------

The ring is one shift register of 448 bits on ``rclk``, from ``ring_in``
through the top's segment (32 bits), ``u_chan1``, ``u_chan0``, ``u_chan2``
and ``u_chan3`` (104 bits each) to ``ring_out``. In each segment bits enter
at the highest position and leave from bit 0, so after a capture the first
bit on ``ring_out`` is bit 0 of ``u_chan3``.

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
and loads the working configuration there within four ``rclk`` cycles.
Updates must be at least four ``rclk`` cycles apart.

A capture freezes every counter in a ``clk_core`` snapshot within three
``clk_core`` cycles of the synchronized request, and the ring loads the
snapshot into the status fields of every segment within six ``rclk`` cycles
of the capture. The tester waits six ``rclk`` cycles before it shifts. The
configuration fields are not changed by a capture. If the tester shifts
earlier, a segment holds its status load off until the shifting stops, so
the configuration fields stay in step with the other segments and the
status fields read the snapshot only after that. A second capture less than
three ``rclk`` cycles after the first may return the first snapshot. An
update made while ``rst_n`` is low is lost, and the ring's contents are
undefined at power-up until ``ring_rst_n`` has been applied.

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
held and working configuration after their resets. Counters reset with
``rst_n`` and read zero until the first capture. A segment whose
configuration bits are shifted without an update keeps working with its
held configuration.

Top segment
^^^^^^^^^^^

====== =============== ======= =============================================
bits   field           reset   meaning
====== =============== ======= =============================================
15:0   spill_lines     0       lines sent on the spill port, wrapping
26:16  pool_in_use     0       pool lines allocated and not freed
27     fifo_full_seen  0       the spill FIFO has been full since reset
28     pool_empty_seen 0       ``pool_empty`` has been high since reset
31:29  zero
====== =============== ======= =============================================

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
test_mode          in   1     static    test mode
scan_en            in   1               scan enable, clock gate test enable
scan_in            in   1               chain input
scan_out           out  1               chain output
================== ==== ===== ========= =======================================
