include = "signoff/prs_cluster.limits.toml"
design = "designs/prs_cluster.json"

[files]
synth = "build/prs_cluster/synth/netlist.v"
def = "build/prs_cluster/6_final.def"
gds = "build/prs_cluster/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prs_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_cluster.shift.sdc"]

# MACROS
[[macro]]
name = "prs_partition"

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
