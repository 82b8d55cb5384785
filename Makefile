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

.PHONY: synth floorplan pdn place cts route finish views gds picture handoff \
	equiv equiv-place check-floorplan check-targets scan-shift early ci signoff clean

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

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, with one corner loaded.
VIEW_CORNERS = SS TT FF
KLAYOUT = klayout -zz
ifeq ($(LEVEL),prs_cluster)
GDS_SCRIPT = flow/prs_cluster/merge_gds.py
GDS_ARGS = -rd partition_lef=build/prs_partition/abstract/prs_partition.lef \
	-rd partition_gds=build/prs_partition/6_final.gds
PICTURE_SCRIPT = flow/prs_cluster/picture.tcl
PICTURE_ENV = PARTITION_LEF=build/prs_partition/abstract/prs_partition.lef
else
GDS_SCRIPT = scripts/merge_gds.py
PICTURE_SCRIPT = scripts/picture.tcl
endif

views: finish
	@for corner in $(VIEW_CORNERS); do \
	  echo "$(LEVEL) view $$corner"; \
	  BUILD_DIR=$(BUILD_DIR) CORNER=$$corner $(PNR) -threads 1 scripts/write_views.tcl > $(BUILD_DIR)/logs/views_$$corner.log 2>&1 || \
	    { tail -n 20 $(BUILD_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

gds: finish
	$(KLAYOUT) -r $(GDS_SCRIPT) -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$(BUILD_DIR)/6_final.gds $(GDS_ARGS)

picture: finish
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/6_final.def IMAGE=runs/$(LEVEL)-final.png WIDTH=1000 $(PICTURE_ENV) \
	  openroad -exit -no_splash $(PICTURE_SCRIPT)

# GDS, LEF, Liberty by corner, netlist, SPEF and SDC of a level in one folder
HANDOFF_DIR = build/handoff/$(LEVEL)

handoff: views gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/abstract/$(LEVEL).lef $(BUILD_DIR)/abstract/$(LEVEL)_*.lib $(HANDOFF_DIR)/
	cp constraints/$(LEVEL).*.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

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
