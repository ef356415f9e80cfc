# Yucay-GEMV specification limits: one flat level, ASAP7, corners SS, TT and FF
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is twice that, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

# core_clk at 800 MHz in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# core_clk at 100 MHz during scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# weights, on the notch's vertical edge
[[timing.port]]
name = "wgt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# outlier records, on the notch's horizontal edge
[[timing.port]]
name = "olr_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# activations and results on the left edge; clock, reset and scan on the bottom edge
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5

# 1024 x 1024 tile, group 128, about 0.5% outliers: cycles from the first weight beat
# accepted to the first result beat, scaled to 8 multiply columns per row lane
[[goal]]
figure = "tile_cycles_at_8_columns"
value = "bench_tile_cycles * bench_lane_columns * 0.125"
max = 17100

# outline at RTL freeze: die box 277.83 x 185.22 um (3:2), notch of 40% x 45% at the top right,
# core L at 53% starting utilization of the frozen synthesis area (21,334.56 um2)
[[goal]]
figure = "die_area_um2"
min = 51400
max = 51520

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
