# PRACH detector: the specification's limits

kind = "block"
kit = "asap7"

# about 50,000 cells planned; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop at these macro powers
[power.macro_mw]
fakeram7_256x256 = 2.5
fakeram_256x128 = 1.0
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# port budgets in functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# hresetn is released on an hclk edge by the bus's reset controller
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "occasion_start"
modes = ["func"]
input_ns = [0.0, 0.45]

# throughput: 8,896 cycles a repetition at one beam per cycle,
# twice that at the half rate that the sizing parameter allows
[[goal]]
figure = "bench_spatial_cycles"
max = 17792

# last report within 70,000 cycles of the last tone
[[goal]]
figure = "bench_drain_cycles"
max = 70000

# outline fixed at RTL freeze: 54% starting utilization of the frozen
# netlist in a 3:1 strip, 392.256 x 130.680 um
[[goal]]
figure = "die_area_um2"
max = 51261

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.97
max = 3.03
