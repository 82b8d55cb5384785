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
# scales with current, so that is 2.4% at the virus's own power, shared as 0.3% inside a
# partition and 2.1% in the top. The first routed partition dropped 0.16% from its pins, and
# the top carries the longer paths, from the bumps down to the partitions' pins. Power is
# taken at the slow corner.
[limits]
ir_drop_pct = 0.3

[power]
corner = "SS"
workload = "test=virus"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# ROUTING
[routing]
top_layer = "M5"

# OUTLINE
# 48% utilization of the core by standard cells, taps and SRAMs after the clock tree and
# repair: 9,614 um2 at RTL freeze, so a core of 20,030 um2 at about 2:1 and a die of about
# 20,190 um2, with 1% for row and site rounding
[[goal]]
figure = "die_area_um2"
max = 20400.0

# THROUGHPUT
# A five-header packet every five cycles
[[goal]]
figure = "bench_port_mpps"
min = 200.0
