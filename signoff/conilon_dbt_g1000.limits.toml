# Conilon-DBT 1 GHz grade sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size 48,000 placed instances; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 1.000

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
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

# Port budgets, functional mode: the 850 MHz budgets scaled by 1,000/1,176,
# rounded up to the next picosecond
[[timing.port]]
name = "notice*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = "release_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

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

# SRAM power estimate for the drop analysis: 3 mW at 850 MHz, scaled to 1 GHz
[power]
macro_mw.fakeram_256x128 = 3.6

# Throughput and latency in cycles, from the testbench's sustained workload
[[goal]]
figure = "bench_drain_cycles"
max = 2060

[[goal]]
figure = "bench_release_latency_cycles"
max = 8

[[goal]]
figure = "bench_intake_writes_per_cycle"
min = 4.0

# Outline of release 1.1: die 243.00 x 162.00 um (3:2)
[[goal]]
figure = "die_area_um2"
max = 39370
