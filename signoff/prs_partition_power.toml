include = "signoff/prs_partition.limits.toml"
name = "prs_partition-$variant"
# Release 1.2 lays out release 1.1's function again, from the same patched sources.
design = "designs/prs_partition_state_limit.json"

[vars]
variant = "power"

[files]
synth = "build/power/prs_partition/synth/netlist.v"
def = "build/power/prs_partition/6_final.def"
gds = "build/power/prs_partition/6_final.gds"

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

# POWER GOAL
# Release 1.2 cuts the partition's standard-cell power at the virus workload by at least 10%:
# release 1.1 drew 9.759 mW in its standard cells (power_mw 37.145 less macro_power_mw
# 27.386, make-signoff-7, run prs_partition-state_limit), so at most 8.783 mW. See the plan,
# section on release 1.2.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.783
