kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
modes = ["func"]
period_ns = 12.498
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.port]]
name = ["rx0_data", "rx0_flags", "rx1_data", "rx1_flags", "rx2_data", "rx2_flags", "rx3_data", "rx3_flags"]
modes = ["func"]
input_ns = [1.0, 4.4]
against = "pin"

[[timing.port]]
name = ["tx0_ready", "tx1_ready", "tx2_ready", "tx3_ready"]
modes = ["func"]
input_ns = [0.3, 4.3]

[[timing.port]]
name = ["tx0_data", "tx0_valid", "tx0_start", "tx0_end", "tx1_data", "tx1_valid", "tx1_start", "tx1_end", "tx2_data", "tx2_valid", "tx2_start", "tx2_end", "tx3_data", "tx3_valid", "tx3_start", "tx3_end"]
modes = ["func"]
output_ns = [0.3, 4.3]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [2, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [2, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_lost_words"
max = 0

[[goal]]
figure = "bench_lane_load_pct"
min = 99

# outline frozen with the RTL: bounding box of the L, 2,080 x 2,370 um
[[goal]]
figure = "die_area_um2"
min = 4929600
max = 4929600

[[goal]]
figure = "die_width_um"
min = 2080
max = 2080

[[goal]]
figure = "die_height_um"
min = 2370
max = 2370
