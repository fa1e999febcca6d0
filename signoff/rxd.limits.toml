# Tanana-RXD detector block: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size 105,000 cells at 8 lanes, held here at twice that
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.2]

# scan shift and capture at 25 MHz on both clock pins
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Pixel stream, west edge, 65% of the clk_core period outside
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.33]
output_ns = [0.0, 4.33]

# Score stream, east edge, 45% of the clk_mem period outside
[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Test modes: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput: one pixel every ceil(120 / LANES) clk_core cycles. The
# first synthesis set LANES = 4, so 30 cycles (5 Mpixel/s)
[[goal]]
figure = "bench_cycles_per_pixel"
max = 30.0

# Outline about 4:3
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.27
max = 1.40

# Outline fixed at RTL freeze: the frozen RTL's cells with their scan twins
# and the 19 macros at a starting utilization of 62%, at 4:3, give a die of
# 2,938.56 x 2,211.30 um (6.498 mm2)
[[goal]]
figure = "die_area_um2"
min = 6400000
max = 6600000
