kind = "block"
kit = "asap7"

# twice the estimate of 27,000 cells, since synthesis settings alone move the count by half
cells = 54000

# 0.4% at peak power is 0.5% at 1.25 times peak, the slice's share of 3% per rail
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# peak workload window, printed by the testbench
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# the 1:2 outline at 54% utilization, 73.0 by 146.1 um
[[goal]]
figure = "die_area_um2"
max = 10700
