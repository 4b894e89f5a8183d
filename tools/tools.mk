# Tool names and command lines. The rest of the build names steps, not tools.

SYNTH_TOOL = gatesyn
PNR_EXE    = /usr/local/bin/laypnr
PNR        = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES)
EQ_TOOL    = eqcheck

# CLOCK TREE
# flow/cts.tcl sources this script after the tree is built, to even out its branches.
export CLOCK_TREE_TUNE_TCL ?= $(abspath tools/clock_tune.tcl)

# HOLD REPAIR
# Options of the router's hold repair at the tree step and after global routing. By default
# it also pads ends that already meet the margin; -hold_missed_only keeps nothing in hand
# there, so buffers go only to ends that miss HOLD_SLACK_MARGIN.
export HOLD_REPAIR_ARGS ?= -hold_missed_only

# Options of the setup repair after global routing. There, by default, all cells are sized
# together for slack and area, also on paths that meet, which speeds up short paths and the
# tree step's hold buffers; -few_cells changes only the cells of failing paths.
export GLOBAL_ROUTE_REPAIR_ARGS ?= -few_cells

# REPAIR ON EXTRACTED WIRES
# flow/headroom.tcl sources this script in the ECO stage to repair the routed layout.
export ROUTED_REPAIR_TCL ?= $(abspath tools/routed_repair.tcl)

# Timer settings under which laypnr times as the sign-off does (hand-off views, and the
# headroom repair of the ECO stage)
PNR_SIGNOFF_TIMER = tools/signoff_timer.tcl
export SIGNOFF_TIMER_TCL ?= $(abspath $(PNR_SIGNOFF_TIMER))

# SYNTHESIS
SYNTH_DIR     = $(BUILD_DIR)/synth$(LEVEL_SUFFIX)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES  = $(SYNTH_DIR)/stages

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) constraints/rfc_common.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) RTL_DEFINES="$(RTL_DEFINES)" \
	  $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
EQ_DIR  = $(BUILD_DIR)/equivalence$(LEVEL_SUFFIX)
EQ_ENV  = NUM_CORES=$(NUM_CORES) TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)"

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(EQ_ENV) tools/eqcheck.sh $(EQ_DIR) $(EQ_NETLIST) $(SYNTH_STAGES) $(PLATFORM_DIR) $(RTL_FILES)

# The final netlist, after the tree, the chain restitch, repair and the ECO stage, against the
# RTL. It reads the layout as built and never starts the flow.
FINAL_EQ_DIR = $(BUILD_DIR)/equivalence_final$(LEVEL_SUFFIX)

final-equivalence:
	@test -f $(ECO_RESULTS)/6_final.v || { echo "FAIL no final netlist $(ECO_RESULTS)/6_final.v"; exit 1; }
	$(EQ_ENV) tools/eqcheck.sh $(FINAL_EQ_DIR) $(ECO_RESULTS)/6_final.v $(SYNTH_STAGES) $(PLATFORM_DIR) $(RTL_FILES)

# REVISION 2 SYNTHESIS
# The patched copy's RTL (make rev2-source), synthesized as the base design is. Revision 2 is
# laid out from this netlist.
REV2_SYNTH_DIR     = build/rev2/synth
REV2_SYNTH_NETLIST = $(REV2_SYNTH_DIR)/rfc_top.v
REV2_RTL_FILES     = $(shell test -f build/rev2/src/design.json && python3 -c "import json; \
  print(*['build/rev2/src/' + f for f in json.load(open('build/rev2/src/design.json'))['files']])")

$(REV2_SYNTH_NETLIST): $(REV2_RTL_FILES) $(SYNTH_SDC) constraints/rfc_common.sdc tools/synth.tcl
	@test -n "$(REV2_RTL_FILES)" || { echo "FAIL no copy in build/rev2/src, run rev2-source"; exit 1; }
	mkdir -p $(REV2_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) RTL_DEFINES="" \
	  $(SYNTH_TOOL) tools/synth.tcl $(REV2_SYNTH_DIR) rfc_top $(SYNTH_SDC) $(REV2_RTL_FILES) \
	  > $(REV2_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(REV2_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(REV2_SYNTH_DIR)/synth.log
