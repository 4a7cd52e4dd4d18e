kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# SPEED GRADE
# The 150 MHz grade: clk_core at 6.666 ns. Every other limit is the 140 MHz
# part's.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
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

# OUTLINE
# 2,890 x 1,927.8 um: two sector columns of 1,410 um, a 30 um central channel
# and 20 um edge channels; two sector rows of 812.7 um, a 264.6 um spine and
# 18.9 um north and south channels. Fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 5571400
