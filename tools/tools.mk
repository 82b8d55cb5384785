# SYNTHESIS
# Threshold flavors open to synthesis. SLVT is added only where LVT and RVT
# miss the clock, because the specification caps it at 35% of the cells.
SYNTH_VT ?= RVT LVT
SYNTH_THREADS = 4
SYNTH = gatesyn tools/synth.tcl $(LEVEL) build/$(LEVEL)/synth '$(SYNTH_VT)' $(SYNTH_THREADS)
# A flow variant synthesizes the sources in SOURCE_DIR (release 1.2: release 1.1's patched
# copy) into its own build, with the release's settings.
VARIANT_SYNTH = cd $(SOURCE_DIR) && gatesyn $(CURDIR)/tools/synth.tcl $(LEVEL) $(CURDIR)/$(BUILD_DIR)/synth \
	'$(SYNTH_VT)' $(SYNTH_THREADS)

# PLACE AND ROUTE
PNR = laypnr -exit -no_splash

# EQUIVALENCE
EQUIV = tools/equiv.sh

# Settings of the router's own, which the ECO stages source
PNR_SETTINGS = tools/pnr_settings.tcl
export PNR_SETTINGS

# Clock tree options of the router's own, which release 1.2's tree stage sources
TREE_SETTINGS = tools/tree_settings.tcl
export TREE_SETTINGS

# ECO SYNTHESIS
# The synthesis script reads rtl/ and constraints/ from the folder it runs in, so the ECO's
# patched copy is synthesized from there, with the release's settings.
ECO_SYNTH = gatesyn $(CURDIR)/tools/synth.tcl prs_partition $(CURDIR)/$(ECO_DIR)/synth "$(SYNTH_VT)" $(SYNTH_THREADS)

# Commands of the router's own that the ECO stage sources
ECO_TOOLS = tools/eco.tcl
