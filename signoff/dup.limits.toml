kind = "block"
kit = "ihp-sg13g2"

# planned size about 115,000 cells; sign-off's size bar is 1.5 times this
cells = 115000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# input streams from the adjacent DMA; each tready follows its stream
[[timing.port]]
name = ["guide_*", "tof_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# depth out to a consumer across the die
[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 20.0

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# 30 frames/s of 690 tiles at 16 lanes
[[goal]]
figure = "bench_tile_cycles"
max = 7400

# the die is no larger than the outline that 56% utilisation gave at RTL
# freeze (3,513.12 x 2,351.16 um); a smaller outline is a later job's target
[[goal]]
figure = "die_area_um2"
max = 8260000
