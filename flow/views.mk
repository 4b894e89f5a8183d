# HAND-OFF VIEWS
# The views come from the layout after its ECO stage, and are named after the level's top,
# which is also the cell name in each view. VIEW_RESULTS and VIEW_VARIANT may name another
# variant's results, or a copy of them, which is then read as it stands and never built.
# VIEWS_DIR may name another folder for the views.
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_VARIANT ?= eco
VIEWS_DIR    ?= build/views$(LEVEL_SUFFIX)
VIEWS_WORK   := $(abspath $(VIEWS_DIR)/work)
VIEW_FINAL    = $(VIEW_RESULTS)/6_final
VIEW_LAYOUT   = $(VIEW_FINAL).odb $(VIEWS_DIR)/$(TOP).spef

# Timer settings under which the layout tool times as the sign-off does. They name the
# tool's own commands, so tools.mk gives the file.
VIEW_TIMER ?= $(PNR_SIGNOFF_TIMER)
VIEW_TIMER_ENV = VIEW_TIMER=$(if $(strip $(1)),$(abspath $(1)))

# The GDS step of a variant writes the rest of its final layout as well.
$(addprefix $(ECO_RESULTS)/6_final.,odb v spef def): | $(ECO_RESULTS)/6_final.gds
$(addprefix $(VIEW_RESULTS)/6_final.,odb v def): | $(VIEW_RESULTS)/6_final.gds

# Each session logs under VIEWS_WORK and shows the log's end when it fails.
VIEW_RUN = mkdir -p $(VIEWS_WORK) && \
  $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) WORK_HOME=$(VIEWS_WORK) RESULTS_DIR=$(abspath $(VIEW_RESULTS)) \
  run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) VIEW_DIR=$(abspath $(VIEWS_DIR)) \
  VIEW_SPEF=$(abspath $(VIEWS_DIR)/$(TOP).spef) $(3) \
  > $(VIEWS_WORK)/$(2).log 2>&1 || (tail -30 $(VIEWS_WORK)/$(2).log; exit 1)

# The SDC of each mode and corner is named after the level's constraint file of the mode
# (rfc_func.sdc gives sdc/rfc_func_ss.sdc and sdc/rfc_func_ff.sdc).
VIEW_MODES      := func shift
VIEW_CORNERS    := ss ff
VIEW_SDCS        = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(SDC_PREFIX)_$(mode)_$(corner).sdc))

VIEWS := $(addprefix $(VIEWS_DIR)/,$(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib \
  $(TOP).v $(TOP)_scan.txt $(TOP).spef port_budgets.txt) $(call VIEW_SDCS,$(VIEWS_DIR)/sdc)

.PHONY: views views-check
views: $(VIEWS)
	ls -l $(VIEWS)

# LAYOUT AND NETLIST
$(VIEWS_DIR)/$(TOP).%: $(VIEW_FINAL).%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PARASITICS
# Extracted from the layout's DEF by OpenROAD with the platform's rules, as the sign-off
# extracts, since the layout tool's own extraction reads up to 6 ps of slack apart from it
# (run views_02). The rules have one corner, so one file serves SS and FF. The DEF's
# checksum is kept to match the views with the sign-off report of the same layout.
VIEW_EXTRACT_TOOL ?= openroad -exit -no_splash -threads $(NUM_CORES)

$(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/timing/layout.sha256 &: $(VIEW_FINAL).def flow/views_spef.tcl
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/timing
	env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DEF=$(VIEW_FINAL).def SPEF_OUT=$(VIEWS_DIR)/$(TOP).spef.tmp \
	  $(VIEW_EXTRACT_TOOL) flow/views_spef.tcl > $(VIEWS_WORK)/views_spef.log 2>&1 \
	  || (tail -30 $(VIEWS_WORK)/views_spef.log; exit 1)
	mv $(VIEWS_DIR)/$(TOP).spef.tmp $(VIEWS_DIR)/$(TOP).spef
	sha256sum $(VIEW_FINAL).def > $(VIEWS_DIR)/timing/layout.sha256

# SDC BY MODE AND CORNER
# The constraints of every mode are evaluated on the final layout in one session a corner,
# as the sign-off evaluates them, to name each clock's reference register at that corner.
# The stem is the corner. The written SDC sources nothing. The timing model's copy leaves
# out set_driving_cell.
VIEW_SDC_TOOL  ?= openroad -exit -no_splash -threads $(NUM_CORES)
VIEW_MODE_SDCS := $(foreach mode,$(VIEW_MODES),constraints/$(SDC_PREFIX)_$(mode).sdc)

$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(SDC_PREFIX)_$(mode)_%.sdc $(VIEWS_DIR)/timing/$(SDC_PREFIX)_$(mode)_%.sdc): \
    $(wildcard constraints/*.sdc) $(VIEW_FINAL).def $(VIEWS_DIR)/$(TOP).spef flow/views_sdc.tcl scripts/load_design.tcl
	mkdir -p $(VIEWS_WORK)
	env PLATFORM_DIR=$(PLATFORM_DIR) LOAD_DESIGN=scripts/load_design.tcl TOP=$(TOP) VIEW_CORNER=$* \
	  VIEW_DEF=$(VIEW_FINAL).def VIEW_SPEF=$(VIEWS_DIR)/$(TOP).spef MODE_SDCS="$(VIEW_MODE_SDCS)" \
	  SDC_DIR=$(VIEWS_DIR)/sdc MODEL_SDC_DIR=$(VIEWS_DIR)/timing \
	  $(VIEW_SDC_TOOL) flow/views_sdc.tcl > $(VIEWS_WORK)/views_sdc_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_WORK)/views_sdc_$*.log; exit 1)

# LEF AND LIBERTY
# Each corner's Liberty is written from the functional SDC of that corner in a session of
# its own, since with both corners loaded the fast view takes the slow clock-to-output.
VIEW_MODEL_SDC = $(VIEWS_DIR)/timing/$(SDC_PREFIX)_func_$(1).sdc
VIEW_MODEL = $(call VIEW_RUN,flow/views.tcl,views_$(1),CORNERS=$(1) VIEW_NAME=$(TOP)_$(2) \
  VIEW_SDC=$(abspath $(call VIEW_MODEL_SDC,$(2))) $(call VIEW_TIMER_ENV,$(VIEW_TIMER)) $(3))

$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP).lef &: $(call VIEW_MODEL_SDC,ss) $(VIEW_LAYOUT) \
    flow/views.tcl flow/views_lef.tcl $(VIEW_TIMER)
	$(call VIEW_MODEL,slow,ss,VIEW_LEF=$(abspath $(VIEWS_DIR)/$(TOP).lef))

$(VIEWS_DIR)/$(TOP)_ff.lib: $(call VIEW_MODEL_SDC,ff) $(VIEW_LAYOUT) flow/views.tcl $(VIEW_TIMER)
	$(call VIEW_MODEL,fast,ff)

# Every port arc of both corners against the budgets of the functional constraints.
$(VIEWS_DIR)/port_budgets.txt: $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib scripts/views_budgets.py
	python3 scripts/views_budgets.py $(foreach corner,$(VIEW_CORNERS),\
	  $(call VIEW_MODEL_SDC,$(corner)) $(VIEWS_DIR)/$(TOP)_$(corner).lib) > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

# SCAN CHAINS
# Traced in the handed-over netlist, with the control values of the SDC by mode.
$(VIEWS_DIR)/$(TOP)_scan.txt: $(VIEWS_DIR)/$(TOP).v $(call VIEW_SDCS,$(VIEWS_DIR)/sdc) scripts/views_scan.py
	python3 scripts/views_scan.py $(VIEWS_DIR)/$(TOP).v $@ \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)=$(VIEWS_DIR)/sdc/$(SDC_PREFIX)_$(mode)_$(corner).sdc))

# READ-BACK
# The views are read as an integrator reads them: the LEF among the kit's LEFs with both
# Liberty views, then the netlist linked against the kit with its parasitics and the SDC
# of each mode and corner, at SS and at FF in sessions of their own. The check reads
# VIEWS_DIR as it stands and never builds it, so a missing view fails. VIEWS_CHECK_LEF,
# VIEWS_CHECK_NETLIST, VIEWS_CHECK_SPEF and VIEWS_CHECK_SDC_DIR may name other inputs,
# VIEWS_CHECK_TOOL another OpenROAD build and VIEWS_CHECK_TIMER other timer settings
# (empty for none).
VIEWS_CHECK_DIR     ?= build/views-check$(LEVEL_SUFFIX)
VIEWS_CHECK_TOOL    ?= $(PNR)
VIEWS_CHECK_TIMER   ?= $(VIEW_TIMER)
VIEWS_CHECK_LEF     ?= $(VIEWS_DIR)/$(TOP).lef
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/$(TOP).v
VIEWS_CHECK_SPEF    ?= $(VIEWS_DIR)/$(TOP).spef
VIEWS_CHECK_SDC_DIR ?= $(VIEWS_DIR)/sdc

# Worst setup and hold slack of each mode and corner are compared with the sign-off report
# of the same layout. The read-back has the sign-off's extraction, libraries, constraints
# and reference register of each corner, so only the two timers and rounding remain. The
# bound is 2 ps. The reference registers are listed beside the sign-off's, which it reads
# from the report's folder.
VIEWS_CHECK_REPORT  ?= build/signoff/$(LEVEL)/report.json
VIEWS_CHECK_BOUND   ?= 2

VIEW_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) OUT_DIR=$(VIEWS_CHECK_DIR) LOAD_DESIGN=scripts/load_design.tcl $(1) \
  $(VIEWS_CHECK_TOOL) flow/views_check.tcl > $(VIEWS_CHECK_DIR)/$(2).log 2>&1

views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(call VIEW_CHECK,STEP=abstract VIEW_LEF=$(VIEWS_CHECK_LEF) \
	  VIEW_LIBS="$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib",abstract) || status=1; \
	grep -hE "^(FAULT|Error|$(TOP):|abstract:)" $(VIEWS_CHECK_DIR)/abstract.log; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    name=$(SDC_PREFIX)_$${mode}_$$corner.sdc; \
	    upper=$$(echo $$corner | tr a-z A-Z); \
	    $(call VIEW_CHECK,STEP=netlist MODE=$$mode CORNER=$$upper VIEW_NETLIST=$(VIEWS_CHECK_NETLIST) \
	      VIEW_SPEF=$(VIEWS_CHECK_SPEF) VIEW_SDC=$(VIEWS_CHECK_SDC_DIR)/$$name \
	      $(call VIEW_TIMER_ENV,$(VIEWS_CHECK_TIMER)),$${mode}_$$upper) || status=1; \
	    grep -hE "^(FAULT|Error|$$name|netlist:)" $(VIEWS_CHECK_DIR)/$${mode}_$$upper.log; \
	  done; \
	done; \
	python3 scripts/views_slack.py --report $(VIEWS_CHECK_REPORT) --bound $(VIEWS_CHECK_BOUND) \
	  --layout $(VIEWS_DIR)/timing/layout.sha256 --sdc $(call VIEW_SDCS,$(VIEWS_CHECK_SDC_DIR)) -- \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(VIEWS_CHECK_DIR)/$(mode)_$(corner).log)) \
	  > $(VIEWS_CHECK_DIR)/slack.txt 2>&1 || status=1; \
	cat $(VIEWS_CHECK_DIR)/slack.txt; \
	exit $$status
