kind = "block"
kit = "ihp-sg13g2"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "raw_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "raw_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slope_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_record_latency_cycles"
max = 640

[[goal]]
figure = "bench_raw_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_frame_interval_cycles"
max = 262144

[[goal]]
figure = "macro_area_um2"
min = 1801000

[[goal]]
figure = "die_area_um2"
min = 6290000
max = 6300000
