# OWN CHECKS
# Each check reads the layout that is signed off, after its ECO stage, and never builds it,
# so a missing file fails the check instead of starting the flow. RESULTS or FLOW_VARIANT
# on the command line names another layout, as for the other targets.
CHECKS_DIR    := build/checks$(LEVEL_SUFFIX)
CHECK_TOOL    := openroad -exit -no_splash -threads 4
CHECK_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) SDC_PREFIX=$(SDC_PREFIX)
SIM_ENV        = TOP=$(TOP) RTL_DEFINES="$(RTL_DEFINES)" PERIOD_NS=$(CORE_PERIOD_NS)

# The specification's targets
SLVT_LIMIT_PCT     := 28
GATED_LIMIT_PCT    := 90
IDLE_LIMIT_PCT     := 15
TWO_LANE_LIMIT_PCT := 60

# Inputs, final layout by default
overridden     = $(filter-out file undefined,$(origin $(1)))
CHECK_RESULTS ?= $(if $(call overridden,RESULTS)$(call overridden,FLOW_VARIANT),$(RESULTS),$(ECO_RESULTS))
SCAN_NETLIST  ?= $(CHECK_RESULTS)/6_final.v
CELLS_DESIGN  ?= $(CHECK_RESULTS)/6_final.def
POWER_NETLIST ?= $(CHECK_RESULTS)/6_final.v
POWER_SDC     ?= $(SYNTH_SDC)
POWER_SPEF    ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
POWER_CORNER  ?= TT
CLOCK_DESIGN  ?= $(CHECK_RESULTS)/6_final.def
CLOCK_SPEF    ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
SPARES_DESIGN ?= $(CHECK_RESULTS)/6_final.def

# The two-lane build's full load is held against the four-lane block's, which the four-lane
# check leaves in its log. TWO_LANE_LIMIT_PCT bounds that ratio at this level, and the
# two_lane run is recorded without a bound.
FOUR_LANE_POWER_LOG ?= build/checks/power/power.log
POWER_REFERENCE      = $(if $(filter rfc_lanes2,$(LEVEL)),$(FOUR_LANE_POWER_LOG))

.PHONY: own-checks scan-shift xprop slvt-share gated-flops spares power-ratios clock-report final-equivalence

# Every check runs, and the target fails if any fails. A check that fails while signoff/pending
# lists it as OWN_NAME-CHECK, with its figure and cause, is printed as open; a listed check that
# passes fails the target until its row is removed.
OWN_CHECKS := scan-shift xprop slvt-share gated-flops spares power-ratios clock-report final-equivalence
OWN_NAME   ?= $(LEVEL)

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  listed=0; grep -q "^$(OWN_NAME)-$$check " signoff/pending 2>/dev/null && listed=1; \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ $$listed -eq 1 ]; then echo "FAIL own check $(OWN_NAME) $$check passes but stands in signoff/pending"; status=1; \
	    else echo "PASS own check $(OWN_NAME) $$check"; fi; \
	  elif [ $$listed -eq 1 ]; then \
	    echo "OPEN own check $(OWN_NAME) $$check: $$(grep "^$(OWN_NAME)-$$check " signoff/pending)"; \
	  else \
	    echo "FAIL own check $(OWN_NAME) $$check"; status=1; \
	  fi; \
	done; \
	exit $$status

scan-shift:
	env $(SIM_ENV) tools/scan_sim.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

xprop:
	env $(SIM_ENV) DESIGN_JSON=$(DESIGN_JSON) tools/xprop.sh $(CHECKS_DIR)/xprop

slvt-share:
	env $(CHECK_ENV) DESIGN=$(CELLS_DESIGN) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_TOOL) scripts/slvt_share.tcl

gated-flops:
	env $(CHECK_ENV) DESIGN=$(CELLS_DESIGN) GATED_LIMIT_PCT=$(GATED_LIMIT_PCT) \
	  $(CHECK_TOOL) scripts/gated_flops.tcl

# Leakage of the spares is taken at the power corner.
spares:
	mkdir -p $(CHECKS_DIR)/spares
	env $(CHECK_ENV) DESIGN=$(SPARES_DESIGN) LIB_CORNER=$(POWER_CORNER) OUT_DIR=$(CHECKS_DIR)/spares \
	  $(CHECK_TOOL) scripts/spares.tcl

# A ratio over its limit fails, unless signoff/pending lists it under LEVEL-power-RUN with its
# figure and cause, as a target missed after three attempts; it is then printed as open. The run
# counts only when its log holds the three run figures and the closing count of failed ratios:
# it passes with exit 0 and no failed ratio, and it is open with exit 1 when every failed ratio
# is parsed and listed. Any other end, a crash, a kill or a missing line among them, fails.
POWER_LOG = $(CHECKS_DIR)/power/power.log

power-ratios:
	$(if $(POWER_REFERENCE),@test -f $(POWER_REFERENCE) || \
	  { echo "FAIL no four-lane power figure: no $(POWER_REFERENCE) (make power-ratios LEVEL=rfc)"; exit 1; })
	env $(SIM_ENV) tools/power_sim.sh $(POWER_NETLIST) $(CHECKS_DIR)/power
	@status=0; \
	env $(CHECK_ENV) DESIGN=$(POWER_NETLIST) SDC=$(POWER_SDC) SPEF=$(POWER_SPEF) \
	  LIB_CORNER=$(POWER_CORNER) OUT_DIR=$(CHECKS_DIR)/power SAIF_SCOPE=rfc_power_window/bench/dut \
	  IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) TWO_LANE_LIMIT_PCT=$(TWO_LANE_LIMIT_PCT) FOUR_LANE_LOG=$(POWER_REFERENCE) \
	  $(CHECK_TOOL) scripts/power_ratios.tcl > $(POWER_LOG) 2>&1 || status=$$?; \
	test -f $(POWER_LOG) || { echo "FAIL power ratios: no log $(POWER_LOG) (exit $$status)"; exit 1; }; \
	grep -E "^(cell power|parasitics|no parasitics|four-lane|workload|two_lane|idle|pass|record|FAIL|Error|ratios)\b" \
	  $(POWER_LOG); \
	runs=$$(grep -cE "^(workload|two_lane|idle) +[0-9.]+ mW over " $(POWER_LOG)); \
	fails=$$(grep -c "^FAIL" $(POWER_LOG)); \
	parsed=$$(grep -cE "^FAIL (workload|two_lane|idle) +[0-9.]+% of [a-z -]+, limit [0-9.]+%$$" $(POWER_LOG)); \
	passes=$$(grep -cE "^pass (workload|two_lane|idle) +[0-9.]+% of [a-z -]+, limit [0-9.]+%$$" $(POWER_LOG)); \
	closing=$$(sed -n 's/^ratios: \([0-9][0-9]*\) failed$$/\1/p' $(POWER_LOG)); \
	if [ "$$runs" -ne 3 ] || [ "$$closing" != "$$fails" ] || [ "$$parsed" -ne "$$fails" ] || \
	   [ $$((passes + fails)) -ne 2 ]; then \
	  echo "FAIL power ratios: the run ended with exit $$status and its log is incomplete ($$runs of 3 run figures, $$((passes + fails)) of 2 ratios, $$parsed of $$fails failures parsed, closing count '$$closing')"; \
	  exit 1; \
	fi; \
	if [ $$status -eq 0 ] && [ $$fails -eq 0 ]; then \
	  exit 0; \
	elif [ $$status -eq 1 ] && [ $$fails -ge 1 ]; then \
	  open=1; \
	  for run in $$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' $(POWER_LOG)); do \
	    grep -q "^$(LEVEL)-power-$$run " signoff/pending 2>/dev/null || open=0; \
	  done; \
	  if [ $$open -eq 1 ]; then \
	    echo "OPEN every failed ratio is listed in signoff/pending:"; \
	    grep "^$(LEVEL)-power-" signoff/pending; \
	    exit 0; \
	  fi; \
	  echo "FAIL power ratios: a failed ratio is not listed in signoff/pending"; \
	  exit 1; \
	else \
	  echo "FAIL power ratios: exit $$status with $$fails failed ratios"; \
	  exit 1; \
	fi

clock-report:
	mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF TT; do \
	    env $(CHECK_ENV) DESIGN=$(CLOCK_DESIGN) SPEF=$(CLOCK_SPEF) MODE=$$mode LIB_CORNER=$$corner \
	      OUT_DIR=$(CHECKS_DIR)/clock $(CHECK_TOOL) scripts/clock_report.tcl \
	      > $(CHECKS_DIR)/clock/$${mode}_$$corner.log 2>&1 || status=1; \
	    sed -n '/ mode, /,$$p' $(CHECKS_DIR)/clock/$${mode}_$$corner.log; \
	    grep -E "^Error" $(CHECKS_DIR)/clock/$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

# CLOCK STRUCTURE AND POWER OF A STAGE
# The three activity runs on the netlist of a stage before routing, with wires estimated from
# the placement, and the clock tree broken down by level, by what each branch serves, and
# by unit below the gates.
STRUCTURE_STAGE ?= 4_cts
STRUCTURE_DIR   ?= $(CHECKS_DIR)/structure_$(STRUCTURE_STAGE)

.PHONY: clock-structure
clock-structure:
	@test -f $(RESULTS)/$(STRUCTURE_STAGE).def || { echo "FAIL no $(RESULTS)/$(STRUCTURE_STAGE).def"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	env IN=$(RESULTS)/$(STRUCTURE_STAGE).odb OUT=$(STRUCTURE_DIR).v $(PNR) flow/write_netlist.tcl > $(STRUCTURE_DIR).v.log 2>&1
	env $(SIM_ENV) tools/power_sim.sh $(STRUCTURE_DIR).v $(STRUCTURE_DIR)
	env $(CHECK_ENV) DESIGN=$(RESULTS)/$(STRUCTURE_STAGE).def SDC=$(POWER_SDC) SPEF=$(STRUCTURE_SPEF) \
	  LIB_CORNER=$(POWER_CORNER) OUT_DIR=$(STRUCTURE_DIR) SAIF_SCOPE=rfc_power_window/bench/dut \
	  $(CHECK_TOOL) scripts/clock_structure.tcl > $(STRUCTURE_DIR)/structure.log 2>&1 || \
	  { tail -5 $(STRUCTURE_DIR)/structure.log; exit 1; }
	cat $(STRUCTURE_DIR)/clock_structure.txt

