# Clock tree, after the tree builder (POST_CTS_TCL)
# As in the partition, timing is repaired here once the SDC has been read
# against the built tree, with the partitions' clock latency from their
# views. The steps run in this order, each in a file of its own under cts/.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set steps [file join [file dirname $::env(POST_CTS_TCL)] cts]

# Shared procedures
source $steps/common.tcl

# Leaves, repair buffers and lockup latches
source $steps/leaves.tcl

# Trunk's end and the generator's island
source $steps/generator.tcl

# Branches to the partitions and the top's trees
source $steps/branches.tcl

# Top's clk_core tree balanced
source $steps/balance.tcl

# Top's trees matched to each other
source $steps/top_match.tcl

# Spill clear, scan inputs, reset trees, repair
source $steps/repair.tcl
