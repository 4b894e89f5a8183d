# HAND-OFF VIEWS
# The views come from the layout after its ECO. VIEW_RESULTS may name a copy of it, which
# is then read as it stands and never built.
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEWS_DIR    := build/views
VIEWS_WORK   := $(abspath $(VIEWS_DIR)/work)
VIEW_FINAL    = $(VIEW_RESULTS)/6_final
VIEW_LAYOUT   = $(VIEW_FINAL).odb $(VIEW_FINAL).spef

# The ECO's GDS step writes the rest of the final layout as well.
$(addprefix $(ECO_RESULTS)/6_final.,odb v spef): | $(ECO_RESULTS)/6_final.gds

# Each session logs under VIEWS_WORK and shows the log's end when it fails.
VIEW_RUN = mkdir -p $(VIEWS_WORK) && \
  $(ORFS) FLOW_VARIANT=eco WORK_HOME=$(VIEWS_WORK) RESULTS_DIR=$(abspath $(VIEW_RESULTS)) \
  run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) VIEW_DIR=$(abspath $(VIEWS_DIR)) $(3) \
  > $(VIEWS_WORK)/$(2).log 2>&1 || (tail -30 $(VIEWS_WORK)/$(2).log; exit 1)

VIEWS := $(addprefix $(VIEWS_DIR)/,rfc_top.gds rfc_top.lef rfc_top_ss.lib rfc_top_ff.lib \
  rfc_top.v rfc_top_scan.txt rfc_top.spef sdc/rfc_func.sdc sdc/rfc_shift.sdc port_budgets.txt)

.PHONY: views views-check
views: $(VIEWS)
	ls -l $(VIEWS)

# LAYOUT, NETLIST AND PARASITICS
$(VIEWS_DIR)/rfc_top.%: $(VIEW_FINAL).%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# SDC BY MODE
# The mode's constraints are evaluated on the final layout, with both corners loaded, to
# name each clock's reference register. The written SDC sources nothing. The timing
# model's copy leaves out set_driving_cell.
$(VIEWS_DIR)/sdc/rfc_%.sdc $(VIEWS_DIR)/timing/rfc_%.sdc: constraints/rfc_%.sdc $(wildcard constraints/*.sdc) \
    $(VIEW_LAYOUT) flow/views_sdc.tcl
	$(call VIEW_RUN,flow/views_sdc.tcl,views_sdc_$*,MODE=$* MODE_SDC=$(abspath $<) \
	  SDC_OUT=$(abspath $(VIEWS_DIR)/sdc/rfc_$*.sdc) MODEL_SDC_OUT=$(abspath $(VIEWS_DIR)/timing/rfc_$*.sdc))

# LEF AND LIBERTY
# Each corner's Liberty is written in a session of its own, since with both corners loaded
# the fast view takes the slow clock-to-output.
VIEW_MODEL = $(call VIEW_RUN,flow/views.tcl,views_$(1),CORNERS=$(1) VIEW_NAME=rfc_top_$(2) \
  VIEW_SDC=$(abspath $(VIEWS_DIR)/timing/rfc_func.sdc) $(3))

$(VIEWS_DIR)/rfc_top_ss.lib $(VIEWS_DIR)/rfc_top.lef &: $(VIEWS_DIR)/timing/rfc_func.sdc $(VIEW_LAYOUT) \
    flow/views.tcl flow/views_lef.tcl
	$(call VIEW_MODEL,slow,ss,VIEW_LEF=$(abspath $(VIEWS_DIR)/rfc_top.lef))

$(VIEWS_DIR)/rfc_top_ff.lib: $(VIEWS_DIR)/timing/rfc_func.sdc $(VIEW_LAYOUT) flow/views.tcl
	$(call VIEW_MODEL,fast,ff)

# Every port arc of both corners against the budgets of the functional constraints.
$(VIEWS_DIR)/port_budgets.txt: $(VIEWS_DIR)/rfc_top_ss.lib $(VIEWS_DIR)/rfc_top_ff.lib scripts/views_budgets.py
	python3 scripts/views_budgets.py $(VIEWS_DIR)/timing/rfc_func.sdc \
	  $(VIEWS_DIR)/rfc_top_ss.lib $(VIEWS_DIR)/rfc_top_ff.lib > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

# SCAN CHAINS
# Traced in the handed-over netlist, with the control values of the SDC by mode.
$(VIEWS_DIR)/rfc_top_scan.txt: $(VIEWS_DIR)/rfc_top.v $(VIEWS_DIR)/sdc/rfc_func.sdc $(VIEWS_DIR)/sdc/rfc_shift.sdc \
    scripts/views_scan.py
	python3 scripts/views_scan.py $(VIEWS_DIR)/rfc_top.v $(VIEWS_DIR)/sdc $@

# READ-BACK
# The views are read as an integrator reads them: the LEF among the kit's LEFs with both
# Liberty views, then the netlist linked against the kit at SS with its parasitics and each
# mode's SDC. The check reads build/views as it stands and never builds it, so a missing
# view fails. VIEWS_CHECK_LEF, VIEWS_CHECK_NETLIST and VIEWS_CHECK_SDC_DIR may name other
# inputs, and VIEWS_CHECK_TOOL another OpenROAD build.
VIEWS_CHECK_DIR     := build/views-check
VIEWS_CHECK_TOOL    ?= $(PNR)
VIEWS_CHECK_LEF     ?= $(VIEWS_DIR)/rfc_top.lef
VIEWS_CHECK_NETLIST ?= $(VIEWS_DIR)/rfc_top.v
VIEWS_CHECK_SDC_DIR ?= $(VIEWS_DIR)/sdc
VIEW_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(VIEWS_CHECK_DIR) LOAD_DESIGN=scripts/load_design.tcl $(1) \
  $(VIEWS_CHECK_TOOL) flow/views_check.tcl > $(VIEWS_CHECK_DIR)/$(2).log 2>&1

views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(call VIEW_CHECK,STEP=abstract VIEW_LEF=$(VIEWS_CHECK_LEF) \
	  VIEW_LIBS="$(VIEWS_DIR)/rfc_top_ss.lib $(VIEWS_DIR)/rfc_top_ff.lib",abstract) || status=1; \
	grep -hE "^(FAULT|Error|rfc_top:|abstract:)" $(VIEWS_CHECK_DIR)/abstract.log; \
	for mode in func shift; do \
	  $(call VIEW_CHECK,STEP=netlist VIEW_NETLIST=$(VIEWS_CHECK_NETLIST) VIEW_SPEF=$(VIEWS_DIR)/rfc_top.spef \
	    VIEW_SDC=$(VIEWS_CHECK_SDC_DIR)/rfc_$$mode.sdc,$$mode) || status=1; \
	  grep -hE "^(FAULT|Error|tns|wns|worst slack|rfc_$$mode.sdc:|netlist:)" $(VIEWS_CHECK_DIR)/$$mode.log; \
	done; \
	exit $$status
