# Box clip partition (tce_clip)
kind = "block"
kit = "asap7"
cells = 88000                   # twice the planned 44,000

[limits]
size_ratio = 1.0
ir_drop_pct = 1.0               # this level's share of the 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]                        # outline at the starting utilization of 52%: 118.496 x 239.712 um
figure = "die_area_um2"
max = 28410.0
