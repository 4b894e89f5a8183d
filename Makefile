# LEVELS
# rfc is the four-lane block, rfc_lanes2 the two-lane build of the same RTL. Every target
# works on LEVEL, and signoff, views and views-check on both.
LEVELS := rfc rfc_lanes2 rfc_fast
LEVEL  ?= rfc

# The outline of each level is fixed in its flow settings; the floorplan check holds the
# settings and the database to these numbers and the die area to its bounds.
ifeq ($(LEVEL),rfc)
TOP             := rfc_top
DESIGN_JSON     := design.json
FLOW_CONFIG     := flow/config.mk
LEVEL_SUFFIX    :=
RTL_DEFINES     :=
FIXED_DIE       := 0 0 247.428 155.453
FIXED_CORE      := 1.08 1.08 246.348 154.373
DIE_AREA_BOUNDS := 38400 38500
else ifeq ($(LEVEL),rfc_lanes2)
TOP             := rfc_lanes2
DESIGN_JSON     := design_lanes2.json
FLOW_CONFIG     := flow/lanes2.mk
LEVEL_SUFFIX    := _lanes2
RTL_DEFINES     := RFC_TWO_LANES=1
FIXED_DIE       := 0 0 236.882 148.861
FIXED_CORE      := 1.08 1.08 235.764 147.690
DIE_AREA_BOUNDS := 35200 35300
else ifeq ($(LEVEL),rfc_fast)
TOP             := rfc_top
DESIGN_JSON     := design_fast.json
FLOW_CONFIG     := flow/fast.mk
LEVEL_SUFFIX    := _fast
RTL_DEFINES     :=
FIXED_DIE       := 0 0 247.428 155.453
FIXED_CORE      := 1.08 1.08 246.348 154.373
DIE_AREA_BOUNDS := 38400 38500
SDC_PREFIX      := rfc_fast
CORE_PERIOD_NS  := 0.833
else
$(error LEVEL must be one of $(LEVELS))
endif

BUILD_DIR    := build/flow
NUM_CORES    ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES    ?= $(shell python3 -c "import json; print(*json.load(open('$(DESIGN_JSON)'))['files'])")
SDC_PREFIX   ?= rfc
CORE_PERIOD_NS ?= 0.943
SYNTH_SDC    := constraints/$(SDC_PREFIX)_func.sdc
FLOW_SDC     := constraints/$(SDC_PREFIX)_flow.sdc
SHIFT_SDC    := constraints/$(SDC_PREFIX)_shift.sdc

WORK_HOME    := $(abspath $(BUILD_DIR)/orfs)
FLOW_VARIANT ?= base
RESULTS      := $(WORK_HOME)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
EQ_STAGE     ?= 3_3_place_gp
EQ_NETLIST   := $(RESULTS)/$(EQ_STAGE).v

include tools/tools.mk
include tests/unit.mk
include scripts/checks.mk
include eco/rev2.mk
include scripts/headroom/headroom.mk

# LAYOUT
FLOW_HOOKS := flow/common.mk $(FLOW_CONFIG) flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
  flow/pdn.tcl flow/spares.tcl flow/layer_rc.tcl flow/scan_stitch.tcl flow/port_buffers.tcl $(wildcard constraints/*.sdc)
CTS_HOOKS  := flow/cts_pre.tcl flow/cts.tcl flow/sram_clocks.tcl flow/scan_restitch.tcl $(CLOCK_TREE_TUNE_TCL)

# Flops without a scan twin, negative-edge flops and latches stay out of repair too.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DHLx* DLLx*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  DONT_USE_CELLS="$(DONT_USE)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

STAGE_DEF = env IN=$(1).odb OUT=$(1).def $(PNR) flow/write_def.tcl > $(1).def.log 2>&1

.PHONY: synth floorplan place cts global-route route final eco ir ci-flow equivalence early check-floorplan clean-layout

synth: $(SYNTH_NETLIST)

# A new netlist or constraint starts the layout again from its first step. LAYOUT_NETLIST names
# another synthesized netlist of the same top, as revision 2 does.
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)

$(RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	rm -rf $(RESULTS) $(foreach dir,logs reports objects,$(WORK_HOME)/$(dir)/asap7/$(LEVEL)/$(FLOW_VARIANT))
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(wildcard constraints/*.sdc) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_HOOKS)
	$(ORFS) do-floorplan
	$(call STAGE_DEF,$(RESULTS)/2_floorplan)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call STAGE_DEF,$(RESULTS)/3_3_place_gp)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call STAGE_DEF,$(RESULTS)/3_place)

$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing
	$(call STAGE_DEF,$(RESULTS)/3_6_place_repair_timing)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-4_1_cts do-4_cts
	$(call STAGE_DEF,$(RESULTS)/4_cts)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl
	$(ORFS) do-5_1_grt
	$(call STAGE_DEF,$(RESULTS)/5_1_grt)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call STAGE_DEF,$(RESULTS)/5_2_route)

# The final report writes 6_final.def itself, with routing obstructions removed.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ECO
# Local fixes on the final database, in a variant of its own whose final report and GDS
# are made as for the base.
ECO_VARIANT ?= eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/$(LEVEL)/$(ECO_VARIANT)

$(ECO_RESULTS)/6_1_reset.odb: $(RESULTS)/6_final.odb flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_DB=$(RESULTS)/6_final.odb ECO_SDC=$(abspath $(SHIFT_SDC))

# Setup and hold headroom on the extracted layout, for a later metal change.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_1_reset.odb flow/headroom.tcl $(ROUTED_REPAIR_TCL) $(SIGNOFF_TIMER_TCL)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/headroom.tcl) RUN_LOG_NAME_STEM=headroom \
	  ECO_DB=$< HEADROOM_SDC=$(abspath $(FLOW_SDC))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# REVISION 2
# Revision 2 of the four-lane block is the patched copy's RTL (eco/rev2.mk), synthesized as the
# base design is and laid out in full with the four-lane flow (flow/rev2.mk), in variants of its
# own. Its ECO stage writes the layout that is signed off to REV2_RESULTS.
REV2_RESULTS := $(WORK_HOME)/results/asap7/rfc/rev2
REV2_LAYOUT   = LEVEL=rfc FLOW_CONFIG=flow/rev2.mk FLOW_VARIANT=rev2_base ECO_VARIANT=rev2 LAYOUT_NETLIST=$(REV2_SYNTH_NETLIST)

# METAL ECO
# Release 1.5 built revision 2 into the routed four-lane layout on its spare cells and in metal
# alone: eco/rev2_logic.py gives the plan of gates, flow/metal_eco.tcl maps each gate onto the
# nearest free spare of its function and reroutes the nets whose pins changed,
# scripts/metal_eco_report.* compare the two layouts, and tests/faults/rev2_wrong_gate.py
# plants a wrong gate for the proof. The core reset mend changed every mask of the base, so
# revision 2 is now laid out in full, and these scripts stay outside the build. They run at
# commit 49e51f2 (release 1.6): make metal-eco, make metal-eco-report.

# FUNCTIONAL ECO
# flow/eco_plan.py and flow/eco_patch.tcl change the logic of named registers in a routed
# layout: the plan compares the layout netlist with a synthesis of the new RTL, and the
# stage adds and removes only the cells that it names, with every other cell locked.
# Release 1.1 was built so from release 1.0 (commit f111d26, make signoff).

floorplan: $(RESULTS)/2_floorplan.odb

REPORT = $(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=timing_$(1) STAGE=$(1) STAGE_SDC=$(2) $(3)

place: $(RESULTS)/3_6_place_repair_timing.odb
	$(call REPORT,3_3_place_gp,2_floorplan.sdc)
	$(call REPORT,3_6_place_repair_timing,2_floorplan.sdc)

cts: $(RESULTS)/4_cts.odb
	$(call REPORT,4_cts,4_cts.sdc)

global-route: $(RESULTS)/5_1_grt.odb
	$(call REPORT,5_1_grt,5_1_grt.sdc)

route: $(RESULTS)/5_route.odb
	$(call REPORT,5_1_grt,5_1_grt.sdc)

final: $(RESULTS)/6_final.gds
	$(call REPORT,6_final,6_final.sdc,SPEF=$(RESULTS)/6_final.spef)

eco: $(ECO_RESULTS)/6_final.gds
	$(call REPORT,6_final,6_final.sdc,FLOW_VARIANT=$(ECO_VARIANT) SPEF=$(ECO_RESULTS)/6_final.spef)

# Static IR drop of the placed design, with each SRAM at 1.5 mW and default activity elsewhere.
ir: $(RESULTS)/3_6_place_repair_timing.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ir_drop.tcl) RUN_LOG_NAME_STEM=ir STAGE=3_6_place_repair_timing

# PICTURE
# The routed layout without the supply straps, reduced to 64 colours for the README.
.PHONY: picture
picture: $(ECO_RESULTS)/6_final.def
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PNG=$(BUILD_DIR)/layout$(LEVEL_SUFFIX).png \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/picture.tcl > $(BUILD_DIR)/layout$(LEVEL_SUFFIX).log 2>&1
	convert $(BUILD_DIR)/layout$(LEVEL_SUFFIX).png -colors 64 doc/layout$(LEVEL_SUFFIX).png

include flow/views.mk

# SIGN-OFF
# The three levels and revision 2 are built to GDS with their ECO stages, two layouts at a
# time. The four sign-off runs then share the cores, and the own
# checks follow, the four-lane level's first, since the two-lane power ratio reads its full
# load. A failing sign-off still runs them. The target fails if a sign-off fails or an own
# check fails that signoff/pending does not list, and build/signoff/summary.txt gives every
# verdict once all have ended. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS  ?= 4
LAYOUT_CORES  ?= 7
SIGNOFF_TOML  := signoff/$(LEVEL).toml
SIGNOFF_NAMES := $(LEVELS) rfc_rev2
OWN_LOG        = build/signoff/own_$(1).log

.PHONY: signoff level-signoff signoff-layouts layout-rfc layout-rfc_lanes2 layout-rfc_fast layout-rev2 signoff-runs \
  signoff-own-checks signoff-summary
signoff:
	rm -rf build/signoff
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-layouts || status=1; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory signoff-own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-summary; \
	echo "make signoff: exit $$status" | tee -a build/signoff/summary.txt; \
	exit $$status

signoff-layouts: layout-rfc layout-rfc_lanes2 layout-rev2 layout-rfc_fast

# Each layout runs its steps one after the other: the flow's steps of one stage share files.
layout-rfc layout-rfc_lanes2 layout-rfc_fast: layout-%:
	mkdir -p build
	$(MAKE) --no-print-directory -j 1 LEVEL=$* NUM_CORES=$(LAYOUT_CORES) synth eco-layout > build/layout_$*.log 2>&1 || \
	  { tail -30 build/layout_$*.log; exit 1; }

layout-rev2:
	mkdir -p build
	$(MAKE) --no-print-directory -j 1 LEVEL=rfc NUM_CORES=$(LAYOUT_CORES) rev2-layout > build/layout_rev2.log 2>&1 || \
	  { tail -30 build/layout_rev2.log; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

signoff-runs:
	mkdir -p build/signoff
	status=0; pids=""; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(SIGNOFF_NAMES); do cat build/signoff/$$name.log; done; \
	exit $$status

signoff-own-checks:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=rfc own-checks > $(call OWN_LOG,rfc) 2>&1 || status=1; \
	$(MAKE) --no-print-directory LEVEL=rfc_lanes2 own-checks > $(call OWN_LOG,rfc_lanes2) 2>&1 & lanes2=$$!; \
	$(MAKE) --no-print-directory LEVEL=rfc_fast own-checks > $(call OWN_LOG,rfc_fast) 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory rev2-own-checks > $(call OWN_LOG,rfc_rev2) 2>&1 || status=1; \
	wait $$lanes2 || status=1; \
	wait $$fast || status=1; \
	for name in $(SIGNOFF_NAMES); do cat $(call OWN_LOG,$$name); done; \
	exit $$status

# Written after every run and check has ended, from their logs.
signoff-summary:
	@{ date -u +"%Y-%m-%d %H:%M UTC"; git rev-parse HEAD; \
	  for name in $(SIGNOFF_NAMES); do \
	    echo "== $$name"; \
	    grep -h "^SIGNOFF " build/signoff/$$name.log 2>/dev/null || echo "no sign-off verdict"; \
	    grep -hE "^(PASS|OPEN|FAIL) own check" $(call OWN_LOG,$$name) 2>/dev/null || echo "no own-check verdicts"; \
	  done; } > build/signoff/summary.txt
	@cat build/signoff/summary.txt

# One level alone, as CI and a single rebuild use it.
level-signoff: $(SYNTH_NETLIST) $(ECO_RESULTS)/6_final.gds
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/$(LEVEL).log 2>&1 || status=1; \
	cat build/signoff/$(LEVEL).log; \
	if grep -q '^own-checks:' scripts/checks.mk 2>/dev/null; then \
	  $(MAKE) own-checks || status=1; \
	else \
	  echo "FAIL no own-checks target in scripts/checks.mk"; \
	  status=1; \
	fi; \
	exit $$status

# Revision 2 is laid out from its own netlist and signed off with its own configuration. The
# own checks then run on its layout in the patched copy, so that they read its RTL and cases.
REV2_CHECKS := $(abspath build/checks_rev2)

.PHONY: rev2-layout rev2-own-checks rev2-signoff
rev2-layout: rev2-source
	$(MAKE) $(REV2_SYNTH_NETLIST)
	$(MAKE) $(REV2_LAYOUT) eco-layout

rev2-own-checks:
	@grep -q '^own-checks:' $(REV2_SRC)/scripts/checks.mk 2>/dev/null || \
	  { echo "FAIL no own-checks target in $(REV2_SRC)/scripts/checks.mk"; exit 1; }
	$(MAKE) -C $(REV2_SRC) own-checks OWN_NAME=rfc_rev2 RESULTS=$(REV2_RESULTS) ECO_RESULTS=$(REV2_RESULTS) \
	  SYNTH_STAGES=$(abspath $(REV2_SYNTH_DIR)/stages) CHECKS_DIR=$(REV2_CHECKS) NUM_CORES=$(NUM_CORES)

# Revision 2 alone.
rev2-signoff:
	$(MAKE) rev2-layout
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/rfc_rev2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/rfc_rev2.log 2>&1 || status=1; \
	cat build/signoff/rfc_rev2.log; \
	$(MAKE) rev2-own-checks || status=1; \
	exit $$status

# CHECKS
CHECK = $(ORFS) run RUN_SCRIPT=$(abspath flow/check_flow.tcl) RUN_LOG_NAME_STEM=check_$(1) STAGE=3_3_place_gp MODE_SDC=$(abspath constraints/$(SDC_PREFIX)_$(1).sdc)

ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(call CHECK,func)
	$(call CHECK,shift)

$(RESULTS)/%.v: $(RESULTS)/%.odb
	env IN=$< OUT=$@ $(PNR) flow/write_netlist.tcl > $@.log 2>&1

EARLY_DEF ?= $(RESULTS)/3_3_place_gp.def
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_TOML) --early $(EARLY_DEF) --out $(BUILD_DIR)/early$(LEVEL_SUFFIX) -j $(NUM_CORES)

PLACED ?= $(RESULTS)/3_6_place_repair_timing.odb
check-floorplan: $(PLACED)
	env DB=$(PLACED) CONFIG="$(FLOW_CONFIG) flow/common.mk" FIXED_DIE="$(FIXED_DIE)" FIXED_CORE="$(FIXED_CORE)" \
	  DIE_AREA_BOUNDS="$(DIE_AREA_BOUNDS)" $(PNR) scripts/check_floorplan.tcl

clean-layout:
	rm -rf $(WORK_HOME)

# CONTINUOUS INTEGRATION
# The model and the unit benches, the revision 2 copy with its model tests and saturation
# bench run, then for each level the sign-off's function checks and the layout through global
# placement with its constraint, equivalence, early sign-off and floorplan checks. The three
# levels run side by side on five cores each, each logged to build/ci_LEVEL.log.
.PHONY: ci level-ci ci-levels model-tests

model-tests:
	RFC_MODEL=model/rfc_model.py python3 -m pytest -q -p no:cacheprovider tests/model tests/gain

ci: model-tests unit
	$(MAKE) --no-print-directory rev2-source
	$(MAKE) --no-print-directory rev2-tests
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory -j 3 ci-levels || status=1; \
	for level in $(LEVELS); do echo "== $$level"; cat build/ci_$$level.log; done; \
	exit $$status

ci-levels: $(addprefix ci-level-,$(LEVELS))

CI_CORES ?= 5

ci-level-%:
	$(MAKE) --no-print-directory -j 1 LEVEL=$* NUM_CORES=$(CI_CORES) level-ci > build/ci_$*.log 2>&1 || \
	  { echo "FAIL ci of level $*"; tail -40 build/ci_$*.log; exit 1; }

level-ci:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,coverage,mutants --out build/signoff/ci$(LEVEL_SUFFIX) -j $(NUM_CORES)
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) place
	$(MAKE) check-floorplan
