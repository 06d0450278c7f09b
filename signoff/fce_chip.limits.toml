kind = "block"
kit = "ihp-sg13g2"
# ceiling at twice the planned size
cells = 18000

# 3% per rail, shared between the top and the partitions
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_d2", "spill_clk"]
modes = ["func"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_d4", "fmt_clk_w", "fmt_clk_e"]
modes = ["func"]
period_ns = 28.56
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz on the clk_core pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# fail inputs against fmt_clk at its pad
[[timing.port]]
name = ["fail*"]
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

# spill outputs against spill_clk at its pad
[[timing.port]]
name = ["spill_data*", "spill_valid"]
modes = ["func"]
output_ns = [-2.0, 5.7]
against = "pin"

# ring and test pins
[[timing.port]]
name = ["ring_en", "ring_upd", "ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# board
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# one record per 16 clk_core cycles per channel
[[goal]]
figure = "bench_cycles_per_record"
max = 16.0

# die fixed at RTL freeze: the array, the top strip and the pad ring
[[goal]]
figure = "die_area_um2"
max = 9841776
