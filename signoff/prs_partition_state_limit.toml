include = "signoff/prs_partition.limits.toml"
name = "prs_partition-$variant"
design = "designs/prs_partition_state_limit.json"

[vars]
variant = "state_limit"

[files]
synth = "build/eco/state_limit/synth/netlist.v"
def = "build/eco/state_limit/prs_partition/6_final.def"
gds = "build/eco/state_limit/prs_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prs_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_partition.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

# PORT BUDGETS
# Derived from the top's budgets and wire lengths in the plan, section on partition ports.
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "vec_ready"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "vec_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# FROZEN
# The ECO starts from the release layout, whose pins, outline and clock tree the top relies on.
[frozen]
start = "build/prs_partition/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
# The change adds twelve flops: the LIMIT register and each context's copy of it in the fetch
# and compare stages. Each new flop hangs on the clock leaf of the nearest flop on the ungated
# core clock, and no other sink, buffer or wire of the tree is to change.
except = ["u_table_port.state_limit*", "u_engine.fetch_limit*", "u_engine.compare_limit*"]
reason = "sinks added by the ECO: the LIMIT register (u_table_port.state_limit) and its per-context copies in the engine's fetch and compare stages (u_engine.fetch_limit, u_engine.compare_limit), each clocked from an existing leaf net"

# ECO GOALS
# From the synthesized change as the netlist update counts it on the release layout (57 cells
# come, 6 go, 112 nets get other pins), with room for a few repair buffers and for the nets
# that the router moves aside; see the plan, section on ECO 1.
[[goal]]
figure = "cells_added"
max = 70.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 250.0
