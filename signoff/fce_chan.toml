include = "signoff/fce_chan.limits.toml"
design = "designs/fce_chan.json"
patience = 4

# clk_d4 is divided from clk_core at the top and rises with it
related_clocks = [["clk_core", "clk_d4"]]

[files]
synth = "build/fce_chan/results/ihp-sg13g2/fce_chan/base/1_2_yosys.v"
odb = "build/fce_chan/results/ihp-sg13g2/fce_chan/base/6_final.odb"
gds = "build/fce_chan/results/ihp-sg13g2/fce_chan/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/fce_chan/fce_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fce_chan/fce_chan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition is tested where it stands, so the bench also needs the top's
# spill buffers and pads
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Partition port budgets, derived in the specification's Constraints section
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["req_valid", "req_op", "req_addr", "req_data"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["rsp_valid", "rsp_data", "req_credit", "pool_empty", "spill_busy"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["core_rst_n", "ring_core_rst_n", "d4_rst_n", "ring_rst_n"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["fail_data", "fail_frame"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = ["ring_en", "ring_upd", "ring_in"]
input_ns = [0.0, 26.0]

[[timing.port]]
name = ["ring_out"]
output_ns = [0.0, 31.0]

[[timing.port]]
name = ["scan_en", "scan_in", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_en", "scan_in", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 31.0]

# Ring crossings inside the partition
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle", "u_ring.capture_toggle"]
reason = "ring toggles into clk_core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack"]
reason = "snapshot acknowledge into rclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held"]
reason = "held configuration, loaded through a clock gate whose enable follows the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
reason = "status snapshot, loaded into the ring only once the synchronized acknowledge equals the request"

# Scan flops and chains come from the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

# Lockup latches where a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock trees on the scan chains, transparent while the launching clock is low"

# The top gates the chain output with test_mode; the partition has the pin
# only so that every partition has the same ports as its RTL
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is gated with scan_out at the top, and the partition reads scan_en alone"

# Faults of this design for the release: a port budget under the
# specification's must fail the SDC check
[[fault]]
patch = "tests/faults/response_budget_cut.patch"
fails = "sdc"
