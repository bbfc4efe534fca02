# Sneezewort-PSC, 1.2 GHz speed grade: the specification's limits. The same
# function, outline and pins as the 1.0625 GHz part, with the clock at 833 ps
# and the input stream budget at 65% of it.
kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]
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

# The frozen outline of the 1.0625 GHz part (139.05 um by 222.48 um), so that
# the grade takes the same place on the chip.
[[goal]]
figure = "die_area_um2"
max = 30936

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.59
max = 1.61
