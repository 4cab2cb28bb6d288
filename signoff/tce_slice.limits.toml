# Port slice partition (tce_slice), four instances
kind = "block"
kit = "asap7"
cells = 136000                  # twice the planned 68,000

[limits]
size_ratio = 1.0
ir_drop_pct = 1.0               # this level's share of the 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 9.0
macro_mw.fakeregfile_128x64 = 5.0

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

[[goal]]                        # outline at the starting utilization of 62%: 176 x 215.616 um
figure = "die_area_um2"
max = 37950.0
