include = "signoff/fce_chip.limits.toml"
design = "design.json"
patience = 8

# chip_results moves sign-off to another variant of the top's flow
# (-D chip_results=...), with the same partition.
[vars]
chan_views = "build/fce_chan/views"
chip_results = "build/fce_chip/results/ihp-sg13g2/fce_chip/base"

[files]
synth = "$chip_results/1_2_yosys.v"
odb = "$chip_results/6_final.odb"
gds = "$chip_results/fce_chip_finished.gds"

[[mode]]
name = "func"
sdc = ["flow/fce_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fce_chip/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened channel partition; its views come from its own run
[[macro]]
name = "fce_chan"
lef = "$chan_views/fce_chan.lef"
gds = "build/fce_chan/results/ihp-sg13g2/fce_chan/base/6_final.gds"
lib = { slow = "$chan_views/fce_chan_slow.lib", typical = "$chan_views/fce_chan_typ.lib", fast = "$chan_views/fce_chan_fast.lib" }

# Scan pins in func carry nothing; their delays only keep every port timed
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# In shift the pads forward the bypassed clk_core, and the fail, spill and
# ring pins keep their func budgets against it
[[timing.port]]
name = ["fail*"]
modes = ["shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["spill_data*", "spill_valid"]
modes = ["shift"]
output_ns = [-2.0, 5.7]

[[timing.port]]
name = ["ring_en", "ring_upd", "ring_in", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Board load beyond the output pads' own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_fmt_clk_w.u_cell/pad", "u_pad_fmt_clk_e.u_cell/pad", "u_pad_spill_clk.u_cell/pad",
        "u_pad_spill_valid.u_cell/pad", "g_spill_data*.u_pad_spill_data.u_cell/pad",
        "u_pad_ring_out.u_cell/pad", "g_scan_out*.u_pad_scan_out.u_cell/pad"]
reason = "the board's 5 pF load lies above the pads' Liberty limit of 0.66 or 2.1 pF and within their delay tables"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, each synchronized once per domain in rst_gen, and rst_n once more in clk_gen for the dividers' island"

# ring_rst_n has no crossing left for this entry once the one above has
# taken its synchronizers (run chip-f2), and a name that matches nothing
# fails
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held high in test_mode, and test_mode holds every synchronized reset inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.capture_toggle"]
reason = "ring capture toggle into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.ack"]
reason = "snapshot acknowledge into rclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.snapshot"]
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

# Faults of this design for the release: the tester-facing budgets under
# the specification's must fail the SDC check
[[fault]]
patch = "tests/faults/fail_budget_cut.patch"
fails = "sdc"

[[fault]]
patch = "tests/faults/spill_budget_cut.patch"
fails = "sdc"
