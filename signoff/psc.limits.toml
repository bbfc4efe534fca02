# Sneezewort-PSC pixel-shift composite engine: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.9

# Frozen outline: 1.6 tall to 1 wide, sized from 46% utilization of the
# first synthesis (139.05 um by 222.48 um).
[[goal]]
figure = "die_area_um2"
max = 30936

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.59
max = 1.61
