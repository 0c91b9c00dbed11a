# Conilon-DBT sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size 48,000 placed instances; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 1.176

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "notice*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "release_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# Reduced metal stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power estimate for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0

# Throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_drain_cycles"
max = 2060

[[goal]]
figure = "bench_release_latency_cycles"
max = 8

[[goal]]
figure = "bench_intake_writes_per_cycle"
min = 4.0

# Outline fixed at RTL freeze: die 243.00 x 162.00 um (3:2), from 48% start utilization
[[goal]]
figure = "die_area_um2"
max = 39370
