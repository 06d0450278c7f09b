kind = "block"
kit = "ihp-sg13g2"
# ceiling at twice the planned size
cells = 32000

# 3% per rail, shared between the top and the partitions
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_d4"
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

# outline fixed at RTL freeze: square at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1026007
