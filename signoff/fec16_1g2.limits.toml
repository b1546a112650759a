# FEC block, 16-lane derivative at the 1.2 GHz speed grade: the derivative's limits from the
# specification, with core_clk at 833 ps in functional mode. The port budgets keep the
# specification's shares of the period, since the neighbours run at the same grade: 40% at the
# ingress (376 of 941 ps), 50% at the egress and the other ports (470 of 941 ps). The grade
# keeps the derivative's outline.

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
period_ns = 0.833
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
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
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

# throughput at 16 lanes, in cycles of the faster clock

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

# outline: the derivative's 259.20 x 172.80 um bounding box, so that the chip takes the grade in place

[[goal]]
figure = "die_area_um2"
max = 44790
