# hj_engine, the top level of the Bourree-HJ hash-join engine
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Ingress stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Result stream, whose consumer is farther away
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 8.0

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan, timed in shift
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, latency and BIST time, from the bench's FIGURE lines
[[goal]]
figure = "bench_build_rate_permille"
min = 1000

[[goal]]
figure = "bench_probe_rate_permille"
min = 1000

[[goal]]
figure = "bench_probe_latency_cycles"
max = 18

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline at RTL freeze: the L's bounding rectangle, 429.84 x 354.24 um, set by four
# partitions at 53% utilization, channels of at most 12 um and the corridor under the notch
[[goal]]
figure = "die_area_um2"
max = 152300
