# Image fusion engine, 140 MHz speed grade: the specification's limits (IHP SG13G2, one flat level).
# The same RTL, outline and pins as the 128 MHz base; only the pixel clock is faster.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks, by mode
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 7.1429             # 140 MHz (7.142857 ns)
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to pix_clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# port budgets, by interface and mode
[[timing.port]]
name = ["a_*", "b_*"]          # detector channels, west edge
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["out_*"]               # defect packer, east edge
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20.0

[[timing.port]]
name = ["ahb_*"]               # AHB-Lite, north edge
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]                   # tester, scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: one pixel per lane per cycle, from the workload run
[[goal]]
figure = "bench_lane_pixels_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 66% starting utilization of the frozen synthesis, 1.6:1,
# die 2,683.26 x 1,684.54 um
[[goal]]
figure = "die_area_um2"
min = 4519000
max = 4521000
