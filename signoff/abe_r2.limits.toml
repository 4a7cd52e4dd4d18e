kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.215]

[[timing.port]]
name = ["hit_*", "trk_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_late_tracks"
max = 0

[[goal]]
figure = "slot_rate"
value = "bench_slot_cycles * bench_rasterizers"
max = 4096

[[goal]]
figure = "latency_excess"
value = "bench_latency_cycles - 2 * bench_slot_cycles"
min = 0
max = 0

# TWO RASTERIZERS
# The derivative's purpose: two rasterizers a sector and a slot of at most
# 2,048 cycles.
[[goal]]
figure = "bench_rasterizers"
min = 2
max = 2

[[goal]]
figure = "bench_slot_cycles"
max = 2048
