kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# SPEED GRADE
# The 150 MHz grade: clk_core at 6.666 ns. Every other limit is the 140 MHz
# part's.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.215]

# OUTLINE
# 1,410 x 812.7 um, the sector at 52% utilization counted as cells and macros
# over the core. Fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 1146000
