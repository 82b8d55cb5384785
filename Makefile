include tools/tools.mk

LEVEL ?= prs_partition
THREADS ?= 8
STAGE = scripts/stage.sh

# FLOW VARIANT
# Release 1.2's layouts (VARIANT=power) have stage scripts and settings of their own in
# flow/power and a build of their own in build/power, and are synthesized from release 1.1's
# sources, the patched copy in SOURCE_DIR. Without a variant, the targets build release 1.0's
# layouts as they always have.
VARIANT ?=
ifeq ($(VARIANT),)
BUILD_DIR = build/$(LEVEL)
PARTITION_BUILD = build/prs_partition
TOP_BUILD = build/prs_cluster
else
BUILD_DIR = build/$(VARIANT)/$(LEVEL)
PARTITION_BUILD = build/$(VARIANT)/prs_partition
TOP_BUILD = build/$(VARIANT)/prs_cluster
SOURCE_DIR = build/eco/state_limit/src
SYNTH = $(VARIANT_SYNTH)
export SOURCE_DIR PARTITION_LEF PARTITION_LIB PARTITION_LIB_FF PARTITION_GDS
PARTITION_LEF = $(PARTITION_BUILD)/abstract/prs_partition.lef
PARTITION_LIB = $(PARTITION_BUILD)/abstract/prs_partition_ss.lib
PARTITION_LIB_FF = $(PARTITION_BUILD)/abstract/prs_partition_ff.lib
PARTITION_GDS = $(PARTITION_BUILD)/6_final.gds
endif

export LEVEL THREADS SYNTH PNR VARIANT

# The top's layout reads the partition's abstract, so its stages rerun when
# that changes.
ifeq ($(LEVEL),prs_cluster)
STAGE_INPUTS = $(wildcard $(PARTITION_BUILD)/abstract/*)
endif

.PHONY: synth floorplan pdn place cts route finish views gds picture readme-picture handoff \
	equiv equiv-place check-floorplan check-targets scan-shift early ci signoff clean

# SYNTHESIS
# A variant's sources are release 1.1's patched copy, made once where it is missing.
synth: $(if $(VARIANT),$(SOURCE_DIR)/rtl/prs_pkg.sv)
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
	$(STAGE) $(LEVEL) 4_cts $(STAGE_INPUTS) $(if $(VARIANT),$(TREE_SETTINGS))

route: cts
	$(STAGE) $(LEVEL) 5_route $(STAGE_INPUTS)

# The partition reports its registers' clock arrival, which the top's tree balances to.
LATENCY_CORNERS = SS FF
finish: route
	$(STAGE) $(LEVEL) 6_finish $(STAGE_INPUTS) $(PNR_SETTINGS)
ifeq ($(LEVEL),prs_partition)
	for corner in $(LATENCY_CORNERS); do \
	  BUILD_DIR=$(BUILD_DIR) CORNER=$$corner OUTPUT=$(BUILD_DIR)/abstract/$(LEVEL)_latency_$$corner.tsv \
	    $(PNR) -threads 1 scripts/register_latency.tcl > $(BUILD_DIR)/logs/latency_$$corner.log 2>&1 || \
	    { echo "register latency at $$corner failed, see $(BUILD_DIR)/logs/latency_$$corner.log"; exit 1; }; \
	done
endif

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, with one corner loaded, from that
# session's own extraction. VIEWS_OUT moves the views, parasitics and GDS of a level out of
# its build folder, and PARTITION_OUT names where the top finds the partition's.
VIEW_CORNERS = SS TT FF
VIEWS_OUT ?= $(BUILD_DIR)
VIEWS_DIR = $(VIEWS_OUT)/abstract
PARASITICS_DIR = $(VIEWS_OUT)/views
GDS_FILE = $(VIEWS_OUT)/6_final.gds
PARTITION_OUT ?= $(PARTITION_BUILD)
KLAYOUT = klayout -zz
ifeq ($(LEVEL),prs_cluster)
GDS_SCRIPT = flow/prs_cluster/merge_gds.py
GDS_ARGS = -rd partition_lef=$(PARTITION_OUT)/abstract/prs_partition.lef \
	-rd partition_gds=$(PARTITION_OUT)/6_final.gds
VIEWS_ENV = PARTITION_LEF=$(PARTITION_OUT)/abstract/prs_partition.lef
PICTURE_SCRIPT = flow/prs_cluster/picture.tcl
PICTURE_ENV = PARTITION_LEF=$(PARTITION_BUILD)/abstract/prs_partition.lef
else
GDS_SCRIPT = scripts/merge_gds.py
PICTURE_SCRIPT = scripts/picture.tcl
endif

views: finish
	@mkdir -p $(VIEWS_OUT)/logs
	@for corner in $(VIEW_CORNERS); do \
	  echo "$(LEVEL) view $$corner"; \
	  $(VIEWS_ENV) BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(VIEWS_DIR) PARASITICS_DIR=$(PARASITICS_DIR) CORNER=$$corner \
	    $(PNR) -threads 1 scripts/write_views.tcl > $(VIEWS_OUT)/logs/views_$$corner.log 2>&1 || \
	    { tail -n 20 $(VIEWS_OUT)/logs/views_$$corner.log; exit 1; }; \
	done

gds: finish
	$(KLAYOUT) -r $(GDS_SCRIPT) -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$(GDS_FILE) $(GDS_ARGS)

picture: finish
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/6_final.def IMAGE=runs/$(LEVEL)$(if $(VARIANT),-$(VARIANT))-final.png WIDTH=1000 $(PICTURE_ENV) \
	  openroad -exit -no_splash $(PICTURE_SCRIPT)

# The README's picture of the routed top: placement coloured by unit, no wires or grid
README_PICTURE ?= build/readme-picture.png

readme-picture:
	@test -f build/prs_cluster/6_final.def || { echo "readme-picture: no routed top, run make finish LEVEL=prs_cluster"; exit 2; }
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -r scripts/readme_picture.py -rd def_file=build/prs_cluster/6_final.def \
	  -rd partition_lef=build/prs_partition/abstract/prs_partition.lef -rd image=$(README_PICTURE) -rd width=800

# GDS, LEF, Liberty and SPEF by corner, netlist and the SDC of each mode of a level in one
# folder. The platform's extraction rules have one corner, so the three SPEFs agree.
HANDOFF_DIR ?= build/handoff/$(LEVEL)

handoff: views gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(GDS_FILE) $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(VIEWS_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/
	@for corner in $(VIEW_CORNERS); do \
	  name=$(LEVEL)_$$(echo $$corner | tr A-Z a-z); \
	  cp $(VIEWS_DIR)/$$name.lib $(PARASITICS_DIR)/$$name.spef $(HANDOFF_DIR)/ || exit 1; \
	done
	cp constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc $(HANDOFF_DIR)/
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
# The checks read the placed layout, or another stage's with CHECK_STAGE=6_final.
CHECK_STAGE ?= 3_place
CHECK_TARGET = $(if $(filter 6_final,$(CHECK_STAGE)),finish,place)
# CHECK_DEF names another layout, such as the ECO's.
CHECK_DEF ?= $(BUILD_DIR)/$(CHECK_STAGE).def

check-floorplan: $(CHECK_TARGET)
	DEF=$(CHECK_DEF) $(PNR) scripts/check_floorplan.tcl

SCAN_ARGS = --level $(LEVEL) --netlist $(BUILD_DIR)/$(CHECK_STAGE).v
ifeq ($(LEVEL),prs_cluster)
SCAN_ARGS += --extra $(firstword $(wildcard $(PARTITION_BUILD)/6_final.v) $(PARTITION_BUILD)/3_place.v)
endif

check-targets: $(CHECK_TARGET)
	DEF=$(CHECK_DEF) $(PNR) -threads 1 scripts/check_targets.tcl

scan-shift: $(CHECK_TARGET)
	ODB=$(BUILD_DIR)/$(CHECK_STAGE).odb VERILOG=$(BUILD_DIR)/$(CHECK_STAGE).v $(PNR) scripts/write_netlist.tcl
	scripts/run_scan_shift.sh $(SCAN_ARGS)

# FLAT TIMING AND CLOCK SKEW
# The top's netlist with each partition copy's own netlist and parasitics, one corner a
# session. FLAT_TOP and FLAT_PARTITION may name a sign-off run's folder instead of the
# flow's. Each mode and corner is also timed on the partition alone and on the top with
# the partition's timing views, for the report to set beside the flat figures.
FLAT_DIR = build/flat
FLAT_THREADS = 4
FLAT_TOP ?= $(TOP_BUILD)
FLAT_PARTITION ?= $(PARTITION_BUILD)
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_RUN = $(PNR) -threads $(FLAT_THREADS)
FLAT_WHOLE = TOP=prs_cluster TOP_RESULTS=$(FLAT_TOP) PARTITION_RESULTS=$(FLAT_PARTITION)
FLAT_PARTITION_ALONE = TOP=prs_partition TOP_RESULTS=$(FLAT_PARTITION)
FLAT_TOP_ALONE = $(FLAT_WHOLE) PARTITION_VIEW=liberty

.PHONY: flat-levels flat-timing flat-skew flat-cases

flat-levels:
	$(MAKE) views LEVEL=prs_partition
	$(MAKE) finish LEVEL=prs_cluster

# A level's own run may miss its targets (exit 1), but must read its inputs.
flat-timing: flat-levels
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$$mode-$$corner; \
	  echo "flat timing $$run"; \
	  $(FLAT_PARTITION_ALONE) MODE=$$mode CORNER=$$corner REPORT=$(FLAT_DIR)/partition-$$run.txt \
	    $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/partition-$$run.log 2>&1; \
	  test $$? -le 1 || { tail -n 5 $(FLAT_DIR)/partition-$$run.log; exit 2; }; \
	  $(FLAT_TOP_ALONE) MODE=$$mode CORNER=$$corner REPORT=$(FLAT_DIR)/top-$$run.txt \
	    $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/top-$$run.log 2>&1; \
	  test $$? -le 1 || { tail -n 5 $(FLAT_DIR)/top-$$run.log; exit 2; }; \
	  PARTITION_FIGURES=$(FLAT_DIR)/partition-$$run.figures TOP_FIGURES=$(FLAT_DIR)/top-$$run.figures \
	  $(FLAT_WHOLE) MODE=$$mode CORNER=$$corner REPORT=$(FLAT_DIR)/timing-$$run.txt \
	    $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/timing-$$run.log 2>&1; \
	  status=$$?; \
	  test $$status -le 1 || { tail -n 5 $(FLAT_DIR)/timing-$$run.log; exit 2; }; \
	  test $$status -eq 0 || failed=1; \
	  tail -n 1 $(FLAT_DIR)/timing-$$run.txt; \
	done; done; \
	exit $$failed

flat-skew: flat-levels
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "flat skew $$corner"; \
	  $(FLAT_WHOLE) MODE=func CORNER=$$corner REPORT=$(FLAT_DIR)/skew-$$corner.txt \
	    $(FLAT_RUN) scripts/flat_skew.tcl > $(FLAT_DIR)/skew-$$corner.log 2>&1; \
	  status=$$?; \
	  test $$status -le 1 || { tail -n 5 $(FLAT_DIR)/skew-$$corner.log; exit 2; }; \
	  test $$status -eq 0 || failed=1; \
	  tail -n 1 $(FLAT_DIR)/skew-$$corner.txt; \
	done; \
	exit $$failed

# Two bad copies of the partition's parasitics, each of which must fail: one without the
# net of an output port, which the timing must refuse to read, and one with a leaf clock net
# made 200 times as resistive, which must break the skew target (at 40 times, the skew of
# the final layouts stayed at 72 ps, under its 100 ps). The skew is taken at FF,
# where the whole cluster met it. FLAT_CASE_TOP=prs_partition runs them on the partition
# alone.
FLAT_CASE_PORT_NET = vec_valid
FLAT_CASE_CLOCK_NET = clknet_leaf_0_core_clk
FLAT_CASE_FACTOR = 200
FLAT_CASE_SPEF ?= $(FLAT_PARTITION)/6_final.spef
FLAT_CASE_TOP ?= prs_cluster
ifeq ($(FLAT_CASE_TOP),prs_partition)
FLAT_CASE_RUN = $(FLAT_PARTITION_ALONE) TOP_SPEF
else
FLAT_CASE_RUN = $(FLAT_WHOLE) PARTITION_SPEF
endif

flat-cases: flat-levels
	tests/cases/flat_bad_spef.sh missing $(FLAT_CASE_PORT_NET) $(FLAT_CASE_SPEF) $(FLAT_DIR)/cases/missing.spef
	tests/cases/flat_bad_spef.sh resistive $(FLAT_CASE_CLOCK_NET) $(FLAT_CASE_SPEF) $(FLAT_DIR)/cases/resistive.spef \
	  $(FLAT_CASE_FACTOR)
	@$(FLAT_CASE_RUN)=$(FLAT_DIR)/cases/missing.spef MODE=func CORNER=SS REPORT=$(FLAT_DIR)/cases/missing.txt \
	  $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/cases/missing.log 2>&1; \
	status=$$?; grep '^FLAT ERROR' $(FLAT_DIR)/cases/missing.log; \
	test $$status -eq 2 && grep -q '^FLAT ERROR: .*parasitics' $(FLAT_DIR)/cases/missing.log || \
	  { echo "flat-cases: the timing read parasitics with a net missing (exit $$status)"; exit 1; }
	@$(FLAT_CASE_RUN)=$(FLAT_DIR)/cases/resistive.spef MODE=func CORNER=FF REPORT=$(FLAT_DIR)/cases/resistive.txt \
	  $(FLAT_RUN) scripts/flat_skew.tcl > $(FLAT_DIR)/cases/resistive.log 2>&1; \
	status=$$?; tail -n 1 $(FLAT_DIR)/cases/resistive.txt; \
	test $$status -eq 1 && grep -q '^CLOCK SKEW MISSED' $(FLAT_DIR)/cases/resistive.txt || \
	  { echo "flat-cases: the skew passed a resistive leaf clock net (exit $$status)"; exit 1; }
	@echo "flat-cases: both bad inputs failed as they must"

# FLAT IR DROP AND HOT SPOTS
# Both levels flat, each with the layout and power of its own sign-off run. Until the top has
# one, TOP_POWER=stand-in gives each top cell the partition's mean power for its master, on
# the top's latest layout.
IR_DIR = build/ir
IR_THREADS = 4
# The drop solver that the sign-off runs: the router's draws a macro's current spread over its
# pins, and read the top 44% below the sign-off on the same inputs.
IR_TOOL = openroad -exit -no_splash
export IR_TOOL
IR_PARTITION_RUN ?= build/so_partition_full
IR_TOP_RUN ?= build/so_cluster_full
TOP_POWER ?= $(IR_TOP_RUN)/power/instances.tsv
ifeq ($(TOP_POWER),stand-in)
IR_TOP_DEF ?= $(firstword $(wildcard $(addprefix $(TOP_BUILD)/,6_final.def 5_route.def 4_cts.def 3_place.def)) $(TOP_BUILD)/3_place.def)
IR_TOP_POWER = --top-stand-in
else
IR_TOP_DEF ?= $(IR_TOP_RUN)/layout/final.def
IR_TOP_POWER = --top-power $(TOP_POWER)
endif
IR_ARGS = --top-def $(IR_TOP_DEF) --partition-def $(IR_PARTITION_RUN)/layout/final.def \
	--partition-power $(IR_PARTITION_RUN)/power/instances.tsv $(IR_TOP_POWER)

.PHONY: flat-ir hot-spots flat-ir-cases hot-spots-cases bump-sources

# The top's sign-off feeds the grid at its bumps, which follow from the die.
bump-sources:
	$(MAKE) floorplan LEVEL=prs_cluster
	scripts/write_bump_sources.py build/prs_cluster/1_floorplan.def signoff/prs_cluster.toml

flat-ir:
	@test -f $(IR_TOP_DEF) || { echo "flat-ir: no top layout $(IR_TOP_DEF)"; exit 2; }
	mkdir -p $(IR_DIR)
	tclsh scripts/bumps.tcl $(IR_TOP_DEF) > $(IR_DIR)/bumps.toml
	scripts/flat_ir.py $(IR_ARGS) --feed-points $(IR_DIR)/bumps.toml --out $(IR_DIR) --threads $(IR_THREADS)

hot-spots:
	scripts/hot_spots.py $(IR_ARGS) --out $(IR_DIR)

# Bad inputs made from the inputs above, each of which must fail
flat-ir-cases:
	@test -f $(IR_TOP_DEF) || { echo "flat-ir-cases: no top layout $(IR_TOP_DEF)"; exit 2; }
	mkdir -p $(IR_DIR)/cases
	tclsh scripts/bumps.tcl $(IR_TOP_DEF) > $(IR_DIR)/cases/bumps.toml
	tests/cases/ir_bad_inputs.py $(IR_ARGS) --feed-points $(IR_DIR)/cases/bumps.toml --out $(IR_DIR)/cases \
	  --partition-lef $(IR_PARTITION_LEF)

hot-spots-cases:
	tests/cases/hot_bad_inputs.py $(IR_ARGS) --out $(IR_DIR)/cases

# The top alone, loaded as its sign-off run loads it (each partition one instance drawing its
# own run's power, the bumps of the run's die), must read that run's drop within 10%. ngspice
# then solves the same network again for the drop of every node by layer.
IR_PARTITION_LEF ?= $(PARTITION_BUILD)/abstract/prs_partition.lef

.PHONY: flat-ir-reconcile ir-maps

flat-ir-reconcile:
	mkdir -p $(IR_DIR)/reconcile
	tclsh scripts/bumps.tcl $(IR_TOP_RUN)/layout/final.def > $(IR_DIR)/reconcile/bumps.toml
	scripts/flat_ir.py --reconcile --top-def $(IR_TOP_RUN)/layout/final.def --top-power $(IR_TOP_RUN)/power/instances.tsv \
	  --partition-power $(IR_PARTITION_RUN)/power/instances.tsv --partition-lef $(IR_PARTITION_LEF) \
	  --feed-points $(IR_DIR)/reconcile/bumps.toml --scale 1.0 --layers --out $(IR_DIR)/reconcile --threads $(IR_THREADS)

# Pictures of the last flat-ir and hot-spots runs
ir-maps:
	scripts/ir_maps.py --ir-dir $(IR_DIR) --out $(IR_DIR)/maps

# Constraints and taps, on the placed layout where there is one.
EARLY_INPUT = $(firstword $(wildcard $(BUILD_DIR)/3_place.def) $(BUILD_DIR)/synth/netlist.v)

early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

# Bench, own tests, the flow through placement for the partition, and the
# top's constraints on its synthesized netlist.
ci:
	scripts/ci.sh

# Both levels of release 1.0 to GDS with their hand-off views, then the ECO of release 1.1, the
# sign-off command at each level of the release, and the project's own checks on its layouts.
# RELEASE=1.0 signs off release 1.0's own layouts instead, and RELEASE=1.2 the power variant's
# layouts of both levels. Releases 1.0 and 1.1 also hold their layout files to the record.
RELEASE ?= 1.1

signoff:
	scripts/signoff.sh $(RELEASE)

clean:
	rm -rf $(BUILD_DIR)

# SPARE CELLS
# Every logic cell lies within 25 um of a spare group, and each group is tied off, its flops
# clocked from an ungated leaf and stitched into a chain. SPARES_DEF names another layout.
# The case is the layout with a group removed, a spare input off its tie and a spare flop's
# clock off its leaf, each of which must fail.
# SPARES_ARGS=--before-tree reads a placed layout, whose spare flops are still on the free clock.
SPARES_DEF ?= $(BUILD_DIR)/6_final.def
SPARES_ARGS ?=

.PHONY: check-spares check-spares-case

check-spares:
	scripts/check_spares.py --def $(SPARES_DEF) $(SPARES_ARGS)

check-spares-case:
	tests/cases/spares_bad.sh $(SPARES_DEF) $(BUILD_DIR)/cases/spares $(SPARES_ARGS)

# VIEW CORNERS
# Each level's slow, typical and fast views, written one corner a session, must hold the same
# delay arcs, falling from slow to fast, with the fast clock-to-output well under the slow.
# VIEW_CORNERS_DIR names another level's or the ECO's views.
VIEW_CORNERS_DIR ?= $(VIEWS_DIR)

.PHONY: check-view-corners check-view-corners-case

check-view-corners:
	scripts/check_view_corners.py --slow $(VIEW_CORNERS_DIR)/$(LEVEL)_ss.lib \
	  --typical $(VIEW_CORNERS_DIR)/$(LEVEL)_tt.lib --fast $(VIEW_CORNERS_DIR)/$(LEVEL)_ff.lib

# The same views with the fast view made from the slow one must fail.
check-view-corners-case:
	tests/cases/view_corners_mixed.sh $(VIEW_CORNERS_DIR) $(LEVEL) $(BUILD_DIR)/cases/view_corners

# POWER VIRUS
# The bench's virus workload on the RTL and on the final netlists of both levels, after
# make finish at each. Its activity for power analysis lands in build/virus: the partition's
# cell pins under prs_tb/dut/u_partition0 and the whole cluster's under prs_tb/dut.
VIRUS_DIR = build/virus

.PHONY: virus virus-cases

virus:
	scripts/run_virus.sh --out $(VIRUS_DIR)

# Bad inputs, each of which must fail: the partition's netlist with an output bit inverted,
# the simulator's activity by net read as it is, and the activity with a net left out.
virus-cases:
	tests/cases/virus_bad_inputs.sh build/prs_partition/6_final.v $(VIRUS_DIR)/nets/partition.saif \
	  $(VIRUS_DIR)/cases

# ECO 1: PROGRAMMABLE STATE LIMIT
# Release 1.0's sources stay as they are. The ECO's RTL, model and bench changes are patches,
# applied in order to a copy of the sources, from which the ECO is synthesized and tested.
# The ECO itself is a stage on the partition's routed release layout, and the top is signed
# off again on its release layout with the ECO partition's views and GDS.
ECO = state_limit
ECO_DIR = build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/model.patch eco/$(ECO)/bench.patch)
ECO_PARTITION = $(ECO_DIR)/prs_partition
ECO_CLUSTER = $(ECO_DIR)/prs_cluster
ECO_STEP = scripts/eco_stage.sh
ECO_SCRIPT_INPUTS = $(sort $(wildcard flow/common/* flow/scan/* flow/eco/*)) flow/prs_partition/settings.tcl \
	constraints/prs_partition.func.sdc
ECO_ENV = LEVEL=prs_partition BUILD_DIR=build/prs_partition THREADS=$(THREADS) ECO_BUILD_DIR=$(ECO_PARTITION) \
	ECO_NETLIST=$(ECO_DIR)/synth/netlist.v ECO_CHAINS=$(ECO_PARTITION)/chains.tsv \
	ECO_NEW_FLOPS=$(ECO_PARTITION)/new_flops.txt ECO_TARGET=$(ECO_PARTITION)/target.v ECO_TOOLS=$(ECO_TOOLS)

.PHONY: eco-sources eco-synth eco-partition eco-views eco-cluster eco-handoff

$(ECO_SRC)/rtl/prs_pkg.sv:
	$(MAKE) eco-sources

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb sim constraints designs scripts tools tests flow $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done

eco-synth: eco-sources
	$(ECO_STEP) $(ECO_DIR)/synth/netlist.v $(ECO_DIR)/logs/synth.log $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) \
	  $(ECO_SRC)/constraints/prs_partition.func.sdc tools/synth.tcl -- 'cd $(ECO_SRC) && $(ECO_SYNTH)'
	@cat $(ECO_DIR)/synth/summary.txt

# Chains of the release layout, the target netlist, then the ECO on the routed layout
eco-partition: eco-synth
	$(MAKE) finish LEVEL=prs_partition
	$(ECO_STEP) $(ECO_PARTITION)/chains.tsv $(ECO_DIR)/logs/chains.log build/prs_partition/6_final.odb \
	  $(ECO_SCRIPT_INPUTS) -- '$(ECO_ENV) $(PNR) -threads 1 flow/eco/write_chains.tcl'
	$(ECO_STEP) $(ECO_PARTITION)/target.v $(ECO_DIR)/logs/target.log $(ECO_DIR)/synth/netlist.v \
	  $(ECO_PARTITION)/chains.tsv $(ECO_SCRIPT_INPUTS) -- '$(ECO_ENV) $(PNR) -threads 1 flow/eco/target.tcl'
	$(ECO_STEP) $(ECO_PARTITION)/6_final.odb $(ECO_DIR)/logs/eco.log build/prs_partition/6_final.odb \
	  $(ECO_PARTITION)/target.v $(ECO_PARTITION)/chains.tsv $(ECO_SCRIPT_INPUTS) $(ECO_TOOLS) \
	  -- '$(ECO_ENV) $(PNR) flow/eco/eco.tcl'
	$(ECO_STEP) $(ECO_PARTITION)/6_final.gds $(ECO_DIR)/logs/gds.log $(ECO_PARTITION)/6_final.def \
	  scripts/merge_gds.py -- '$(KLAYOUT) -r scripts/merge_gds.py -rd def_file=$(ECO_PARTITION)/6_final.def \
	  -rd gds_file=$(ECO_PARTITION)/6_final.gds'
	@for corner in $(LATENCY_CORNERS); do \
	  LEVEL=prs_partition BUILD_DIR=$(ECO_PARTITION) CORNER=$$corner OUTPUT=$(ECO_PARTITION)/abstract/prs_partition_latency_$$corner.tsv \
	    $(PNR) -threads 1 scripts/register_latency.tcl > $(ECO_DIR)/logs/latency_$$corner.log 2>&1 || \
	    { echo "register latency at $$corner failed, see $(ECO_DIR)/logs/latency_$$corner.log"; exit 1; }; \
	done

eco-views: eco-partition
	@for corner in $(VIEW_CORNERS); do \
	  echo "ECO partition view $$corner"; \
	  LEVEL=prs_partition BUILD_DIR=$(ECO_PARTITION) VIEWS_DIR=$(ECO_PARTITION)/abstract \
	    PARASITICS_DIR=$(ECO_PARTITION)/views CORNER=$$corner \
	    $(PNR) -threads 1 scripts/write_views.tcl > $(ECO_DIR)/logs/views_$$corner.log 2>&1 || \
	    { tail -n 20 $(ECO_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

# The top keeps its release layout, and its GDS takes the ECO partition's.
eco-cluster: eco-views
	$(MAKE) finish LEVEL=prs_cluster
	mkdir -p $(ECO_CLUSTER)
	cp build/prs_cluster/6_final.def build/prs_cluster/6_final.v build/prs_cluster/6_final.spef $(ECO_CLUSTER)/
	rm -rf $(ECO_CLUSTER)/scan
	cp -r build/prs_cluster/scan $(ECO_CLUSTER)/scan
	$(KLAYOUT) -r flow/prs_cluster/merge_gds.py -rd def_file=$(ECO_CLUSTER)/6_final.def \
	  -rd gds_file=$(ECO_CLUSTER)/6_final.gds -rd partition_lef=$(ECO_PARTITION)/abstract/prs_partition.lef \
	  -rd partition_gds=$(ECO_PARTITION)/6_final.gds
	@for corner in $(VIEW_CORNERS); do \
	  echo "ECO top view $$corner"; \
	  LEVEL=prs_cluster BUILD_DIR=build/prs_cluster VIEWS_DIR=$(ECO_CLUSTER)/abstract \
	    PARASITICS_DIR=$(ECO_CLUSTER)/views PARTITION_LEF=$(ECO_PARTITION)/abstract/prs_partition.lef CORNER=$$corner \
	    $(PNR) -threads 1 scripts/write_views.tcl > $(ECO_DIR)/logs/top_views_$$corner.log 2>&1 || \
	    { tail -n 20 $(ECO_DIR)/logs/top_views_$$corner.log; exit 1; }; \
	done

# The top keeps its release layout: its DEF, netlist and parasitics must equal the release
# files. The bad case moves one cell of the DEF, which must fail.
ECO_TOP_FILES = $(foreach file,6_final.def 6_final.v 6_final.spef,$(ECO_CLUSTER)/$(file) build/prs_cluster/$(file))

.PHONY: eco-top-unchanged eco-top-unchanged-case

eco-top-unchanged:
	scripts/check_unchanged.sh $(ECO_TOP_FILES)

eco-top-unchanged-case:
	tests/cases/def_moved_component.sh $(ECO_CLUSTER)/6_final.def $(ECO_DIR)/cases/moved.def
	@scripts/check_unchanged.sh $(ECO_DIR)/cases/moved.def build/prs_cluster/6_final.def; \
	status=$$?; test $$status -eq 1 || { echo "eco-top-unchanged-case: a moved cell passed (exit $$status)"; exit 1; }; \
	echo "eco-top-unchanged-case: the moved cell failed as it must"

# Hand-off of release 1.1: the ECO partition's files, and the top's release layout with the ECO
# partition in its GDS
ECO_HANDOFF_DIR ?= build/handoff/state_limit

eco-handoff: eco-cluster
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)/prs_partition $(ECO_HANDOFF_DIR)/prs_cluster
	cp $(ECO_PARTITION)/6_final.gds $(ECO_HANDOFF_DIR)/prs_partition/prs_partition.gds
	cp $(ECO_PARTITION)/6_final.v $(ECO_HANDOFF_DIR)/prs_partition/prs_partition.v
	cp $(ECO_PARTITION)/abstract/prs_partition.lef $(ECO_HANDOFF_DIR)/prs_partition/
	@for corner in ss tt ff; do \
	  cp $(ECO_PARTITION)/abstract/prs_partition_$$corner.lib $(ECO_PARTITION)/views/prs_partition_$$corner.spef \
	    $(ECO_HANDOFF_DIR)/prs_partition/ || exit 1; \
	done
	cp constraints/prs_partition.func.sdc constraints/prs_partition.shift.sdc $(ECO_HANDOFF_DIR)/prs_partition/
	cp $(ECO_CLUSTER)/6_final.gds $(ECO_HANDOFF_DIR)/prs_cluster/prs_cluster.gds
	cp $(ECO_CLUSTER)/abstract/prs_cluster.lef $(ECO_HANDOFF_DIR)/prs_cluster/
	cp $(ECO_CLUSTER)/6_final.v $(ECO_HANDOFF_DIR)/prs_cluster/prs_cluster.v
	@for corner in ss tt ff; do \
	  cp $(ECO_CLUSTER)/abstract/prs_cluster_$$corner.lib $(ECO_CLUSTER)/views/prs_cluster_$$corner.spef \
	    $(ECO_HANDOFF_DIR)/prs_cluster/ || exit 1; \
	done
	cp constraints/prs_cluster.func.sdc constraints/prs_cluster.shift.sdc $(ECO_HANDOFF_DIR)/prs_cluster/
	ls -l $(ECO_HANDOFF_DIR)/*

# The ECO partition with the cells that the ECO added in red
.PHONY: eco-picture

eco-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -r scripts/eco_picture.py -rd def_file=$(ECO_PARTITION)/6_final.def \
	  -rd release_def=build/prs_partition/6_final.def -rd image=runs/prs_partition-state_limit.png -rd width=1000

# RELEASE FILES
# make signoff RELEASE=1.0 and RELEASE=1.1 rebuild their releases' layouts from the current
# commit; the DEF, netlist and SPEF of both levels must equal the files on record in
# releases/RELEASE.sha256. The case is the same files with the partition's first placed cell
# moved one site, which must fail.
RELEASE_CASE_DIR = build/cases/release_files

.PHONY: release-files release-files-case

release-files:
	scripts/check_release_files.sh $(RELEASE)

release-files-case:
	rm -rf $(RELEASE_CASE_DIR)
	@first=1; grep -v '^#' releases/$(RELEASE).sha256 | while read -r digest path; do \
	  mkdir -p $(RELEASE_CASE_DIR)/$$(dirname $$path); \
	  if [ $$first = 1 ]; then \
	    tests/cases/def_moved_component.sh $$path $(RELEASE_CASE_DIR)/$$path || exit 2; first=0; \
	  else \
	    ln -s $(CURDIR)/$$path $(RELEASE_CASE_DIR)/$$path; \
	  fi; \
	done
	@scripts/check_release_files.sh $(RELEASE) $(RELEASE_CASE_DIR); \
	status=$$?; test $$status -eq 1 || { echo "release-files-case: a moved cell passed (exit $$status)"; exit 1; }; \
	echo "release-files-case: the moved cell failed as it must"
