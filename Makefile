include tools/tools.mk

LEVEL ?= prs_partition
THREADS ?= 8
BUILD_DIR = build/$(LEVEL)
STAGE = scripts/stage.sh

export LEVEL THREADS SYNTH PNR

# The top's layout reads the partition's abstract, so its stages rerun when
# that changes.
ifeq ($(LEVEL),prs_cluster)
STAGE_INPUTS = $(wildcard build/prs_partition/abstract/*)
endif

.PHONY: synth floorplan pdn place cts route finish equiv equiv-place \
	check-floorplan check-targets scan-shift early ci signoff clean

# SYNTHESIS
synth:
	$(STAGE) $(LEVEL) synth
	@cat $(BUILD_DIR)/synth/summary.txt

# LAYOUT
floorplan: synth
	$(STAGE) $(LEVEL) 1_floorplan $(STAGE_INPUTS)

pdn: floorplan
	$(STAGE) $(LEVEL) 2_pdn $(STAGE_INPUTS)

place: pdn
	$(STAGE) $(LEVEL) 3_place $(STAGE_INPUTS)

cts: place
	$(STAGE) $(LEVEL) 4_cts $(STAGE_INPUTS)

route: cts
	$(STAGE) $(LEVEL) 5_route $(STAGE_INPUTS)

finish: route
	$(STAGE) $(LEVEL) 6_finish $(STAGE_INPUTS)

# EQUIVALENCE
NETLIST ?= $(BUILD_DIR)/synth/netlist.v

equiv: synth
	$(EQUIV) $(LEVEL) $(NETLIST) $(BUILD_DIR)/equiv

# The placed netlist holds the stitched scan chains.
equiv-place: place
	ODB=$(BUILD_DIR)/3_place.odb VERILOG=$(BUILD_DIR)/3_place.v $(PNR) scripts/write_netlist.tcl
	$(EQUIV) $(LEVEL) $(BUILD_DIR)/3_place.v $(BUILD_DIR)/equiv_place

# CHECKS
check-floorplan: place
	DEF=$(BUILD_DIR)/3_place.def $(PNR) scripts/check_floorplan.tcl

SCAN_ARGS = --level $(LEVEL) --netlist $(BUILD_DIR)/3_place.v
ifeq ($(LEVEL),prs_cluster)
SCAN_ARGS += --extra $(firstword $(wildcard build/prs_partition/6_final.v) build/prs_partition/3_place.v)
endif

check-targets: place
	DEF=$(BUILD_DIR)/3_place.def $(PNR) -threads 1 scripts/check_targets.tcl

scan-shift: place
	ODB=$(BUILD_DIR)/3_place.odb VERILOG=$(BUILD_DIR)/3_place.v $(PNR) scripts/write_netlist.tcl
	scripts/run_scan_shift.sh $(SCAN_ARGS)

# Constraints and taps, on the placed layout where there is one.
EARLY_INPUT = $(firstword $(wildcard $(BUILD_DIR)/3_place.def) $(BUILD_DIR)/synth/netlist.v)

early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

# Bench, own tests, the flow through placement for the partition, and the
# top's constraints on its synthesized netlist.
ci:
	scripts/ci.sh

signoff:
	$(MAKE) finish LEVEL=prs_partition
	$(MAKE) finish LEVEL=prs_cluster
	signoff run signoff/prs_partition.toml
	signoff run signoff/prs_cluster.toml

clean:
	rm -rf $(BUILD_DIR)
