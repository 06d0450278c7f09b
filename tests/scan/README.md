# Scan shift simulation

This check shifts every scan chain of a placed netlist in Icarus Verilog and
compares what comes out with what the netlist says should come out. It has
two parts, both in `scan_chain.py` (Python 3, standard library only).

The trace reads the netlist that `write_verilog` writes and follows each chain
from `scan_in` to `scan_out`, from a scan flop's SCD pin to its Q and on to the
next SCD. On the way it passes buffers, delay cells, inverters, AND and NAND
gates whose other inputs carry `test_mode`, the lockup latches
(`sg13g2_dllrq_1`, D to Q) and the pads. At the chip each `fce_chan` instance
counts as one segment with the length of the partition's own chain, which is
traced first from the partition netlist. The trace fails when a chain breaks,
forks, loops or ends at another port, when a scan flop is on no chain or on
two, when a lockup latch is left over, when a cell has no model in the kit, or
when a scan flop's clock does not come from a port in shift. Given the
stitcher's `scan_chains.txt`, it also checks the length and the flop order of
each chain that the stitcher built at this level.

The shift bench holds `test_mode`, `scan_en` and every `*rst_n` input high and
drives one 40 ns clock. In the partition, `clk_core`, `clk_d4` and `rclk` all
take it. At the chip only the ports that the trace found at the clock roots
take it, which is the `clk_core` pad alone when the bypass muxes work, and
`rclk` is held low. Each `scan_in` gets its own pseudo-random stream, driven
10 ns after the rising edge, and each `scan_out` is sampled 5 ns before the
next edge. A chain passes when its output repeats its input exactly its traced
length later (inverted if the trace counted an odd number of inversions) for
every cycle after the fill, and for at least the length plus 100 cycles. On a
failure the bench looks for the delay, within 64 cycles of the traced length,
that the output does follow, and prints it as a NOTE.

The placed netlists of both levels pass as follows.

| result | fce_chan | fce_chip |
|---|---|---|
| chains | 1 of 3,350 flops with 2 lockup latches | 4 through the partitions, 2 in the top (1,003 and 1,004 flops, 4 lockup latches) |
| inversions | none | 2 on each partition chain (the `test_mode` gate on `scan_out`) |
| clock inputs driven | `clk_core`, `clk_d4`, `rclk` | `clk_core` pad |
| shift cycles | 6,820 | 6,820 |
| run time | about 2 minutes | about 3.5 minutes, four simulations in parallel |

## Running

```
tests/scan/run.sh fce_chan build/h_scan/chan/fce_chan.v
tests/scan/run.sh fce_chip CHIP_NETLIST PARTITION_NETLIST
tests/scan/run.sh --spoil fce_chan NETLIST
tests/scan/selftest.sh
```

The netlist is written from a placed database with
`read_db 3_place.odb` and `write_verilog -remove_cells {} fce_chan.v` in
`openroad -no_init -exit`. The script prints one PASS or FAIL line per chain
and ends with `PASS scan LEVEL` or `FAIL scan LEVEL`. It exits non-zero on any
failure, on a missing file or tool, on a simulator error and on a time-out.

| variable | default | use |
|---|---|---|
| `SCAN_OUT` | `build/scan` | output folder |
| `SCAN_STITCH` | none | the stitcher's `scan_chains.txt` for the netlist, compared when given |
| `SCAN_JOBS` | 4 | parallel simulations, each with its share of the chains |
| `SCAN_FULL` | 0 | 1 simulates every instance in one run |
| `SCAN_TIMEOUT` | 1800 | limit per simulation in seconds |

## Shift cones

The whole partition takes 4.5 minutes in Icarus and the chip about five times
as long, so we leave out what cannot reach a chain in shift. The bench keeps every instance on a chain and, going
backwards, every driver of their clock, reset, SCE and SCD pins and of the
chain outputs, with all inputs of those drivers. Two kinds of pin are not
followed: the D pin of a scan flop and the GATE pin of a scan clock gate,
because their SCE overrides them in shift. If an SCE were low, the open pin
would give an unknown and the chain would fail, so the cut cannot hide a
fault. In the partition this keeps 4,074 of 18,993 instances and drops both
SRAMs. A full run of the same netlist (`SCAN_FULL=1`) passes as well and takes
about 4.5 minutes.

Each flop and latch output in the simulated copy passes a 0.1 ns delay, so
that no flop sees a new value from a flop that sits fewer buffers away from
the clock root. The partition passes without it too, but the order in which
Icarus evaluates zero-delay events is not something to rely on.

## Negative cases

`run.sh --spoil` reconnects the SCD of one scan flop in the middle of a chain
to the net in front of its predecessor, checks that the copy shows the edit,
and then requires both the trace of the copy and its shift against the
original trace to fail on that chain alone. `selftest.sh` spoils
`mini_chan.v`, a hand-written netlist with two chains, in more ways: a fork, a
break, a chain that ends at the other output, a flop on no chain, an inverted
clock, a cell without a model, an extra inversion, an extra flop, a low SCE on
a flop and on a clock gate, and a missing netlist.

## Limits

The simulation has no cell delays, so it shows the function of the chains but
not their timing. Hold between the clock trees, which the lockup latches
address, is left to the timing analysis in shift. The trace knows the cells
that the stitcher and synthesis put on a chain today. Another cell type on a
chain (an OR gate with an inverted `test_mode`, for example) makes the trace
fail, and it must then be added.
