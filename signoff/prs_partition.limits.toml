# Parser partition: one port, hardened and placed six times in the cluster
kind = "block"
kit = "asap7"

# Planned size, about 26,000 cells; the ceiling is twice that
cells = 52000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# POWER AND DROP
# The specification allows 3% per rail at 1.25 times the power virus's power. Static drop
# scales with current, so that is 2.4% at the virus's own power, shared as 0.6% inside a
# partition and 1.8% in the top. Power is taken at the slow corner.
[limits]
ir_drop_pct = 0.6

[power]
corner = "SS"
workload = "test=virus"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# ROUTING
[routing]
top_layer = "M5"

# THROUGHPUT
# A five-header packet every five cycles
[[goal]]
figure = "bench_port_mpps"
min = 200.0
