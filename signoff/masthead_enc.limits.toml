kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[power]
workload = "test=dense"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "bist"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "bist"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.43]

# Scan capture: scan_en low, test_mode high, the tester's clock at the
# shift rate. Optional until the mode is configured.
[[timing.clock]]
name = ["clk_core"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]
optional = true

[[timing.clock]]
name = ["clk_cfg"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.43]
optional = true

[[timing.clock]]
name = ["cfg_clk"]
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.43]
optional = true

[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "bist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_frame_cycles"
max = 32800

[[goal]]
figure = "die_area_um2"
max = 4670000
