# FEC block, 16-lane derivative in a compact outline: the derivative's limits from the
# specification, at 1.0625 GHz, with a bounding box 15% smaller than the derivative's
# (44,790 um2) in the specification's L proportions and pin sides

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeregfile_128x64 = 1.0 }

# core_clk by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports in functional mode

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# ports in scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# throughput at 16 lanes

[[goal]]
figure = "bench_lanes"
min = 16
max = 16

[[goal]]
figure = "bench_map_cycles"
max = 3600

[[goal]]
figure = "bench_shot_rate_pct"
min = 99

# outline: at most 85% of the derivative's bounding box, 3:2 and with the notch's proportions

[[goal]]
figure = "die_area_um2"
max = 38070
