# hj_partition, one of the four hash-table partitions of Bourree-HJ
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock: 1.0 GHz at SS; scan shift runs it at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 133.92 x 146.88 um at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 19700
