kind = "block"
kit = "asap7"

# twice the top's own estimate of 18,000 cells, since synthesis settings alone move the count by half
cells = 36000

# 2.0% at peak power is 2.5% at 1.25 times peak, the top's share of 3% per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the stream-in neighbour abuts, and its ready gets the same share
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
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the banks' liberty clock energy covers their 2.5 mW estimate at one access per cycle
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x256 = 7.0

# an instruction of L elements takes at most L/8 + 14 cycles, a lookup L + 14
[[goal]]
figure = "bench_cmul_cycles"
max = 270

[[goal]]
figure = "bench_add8_cycles"
max = 526

[[goal]]
figure = "bench_lookup_cycles"
max = 526

[[goal]]
figure = "bench_sum_cycles"
max = 270

[[goal]]
figure = "bench_max_cycles"
max = 526

# the 2.5:1 outline around the slice row and the strip below it, 516.4 by 206.6 um
[[goal]]
figure = "die_area_um2"
max = 107000
