# Parser cluster: six parser partitions and the shared top logic
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, about 13,000 cells; the ceiling is twice that
cells = 26000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER AND DROP
# The specification allows 3% per rail at 1.25 times the power virus's power. Static drop
# scales with current, so that is 2.4% at the virus's own power, shared as 0.3% inside a
# partition and 2.1% in the top. The first routed partition dropped 0.16% from its pins, and
# the top carries the longer paths, from the bumps down to the partitions' pins. Power is
# taken at the slow corner.
[limits]
ir_drop_pct = 2.1

[power]
corner = "SS"
workload = "test=virus"

# ROUTING
[routing]
top_layer = "M7"

# OUTLINE
# Three rows of two partitions of about 200.7 x 100.6 um at 48% utilization, 12 um channels,
# a west strip of 6 um, an east strip of about 30 um for the merge and its repeaters, and
# north and south strips of about 22 um each for the passing pipe and the configuration
# unit: about 449 x 370 um at 1.22:1, with 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 168000.0

# THROUGHPUT
# Each port: a five-header packet every five cycles
[[goal]]
figure = "bench_port_mpps"
min = 200.0

# Cluster output: one vector a cycle, against six ports of minimum frames at 148.8 Mpps each
[[goal]]
figure = "bench_cluster_mpps"
min = 893.0
