# OWN CHECKS
# Each check reads what the layout left in $(RESULTS) and never builds it, so a missing
# file fails the check instead of starting the flow.
CHECKS_DIR    := build/checks
CHECK_TOOL    := openroad -exit -no_splash -threads 4
CHECK_ENV      = PLATFORM_DIR=$(PLATFORM_DIR)

# The specification's targets
SLVT_LIMIT_PCT     := 28
GATED_LIMIT_PCT    := 90
IDLE_LIMIT_PCT     := 15
TWO_LANE_LIMIT_PCT := 60

# Inputs, final layout by default
SCAN_NETLIST  ?= $(RESULTS)/6_final.v
CELLS_DESIGN  ?= $(RESULTS)/6_final.def
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_SDC     ?= constraints/rfc_func.sdc
POWER_SPEF    ?= $(wildcard $(RESULTS)/6_final.spef)
POWER_CORNER  ?= TT
CLOCK_DESIGN  ?= $(RESULTS)/6_final.def
CLOCK_SPEF    ?= $(wildcard $(RESULTS)/6_final.spef)

.PHONY: own-checks scan-shift xprop slvt-share gated-flops power-ratios clock-report final-equivalence

own-checks: scan-shift xprop slvt-share gated-flops power-ratios clock-report final-equivalence

scan-shift:
	tools/scan_sim.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

xprop:
	tools/xprop.sh $(CHECKS_DIR)/xprop

slvt-share:
	env $(CHECK_ENV) DESIGN=$(CELLS_DESIGN) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(CHECK_TOOL) scripts/slvt_share.tcl

gated-flops:
	env $(CHECK_ENV) DESIGN=$(CELLS_DESIGN) GATED_LIMIT_PCT=$(GATED_LIMIT_PCT) \
	  $(CHECK_TOOL) scripts/gated_flops.tcl

power-ratios:
	tools/power_sim.sh $(POWER_NETLIST) $(CHECKS_DIR)/power
	@status=0; \
	env $(CHECK_ENV) DESIGN=$(POWER_NETLIST) SDC=$(POWER_SDC) SPEF=$(POWER_SPEF) \
	  LIB_CORNER=$(POWER_CORNER) OUT_DIR=$(CHECKS_DIR)/power SAIF_SCOPE=rfc_power_window/bench/dut \
	  IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) TWO_LANE_LIMIT_PCT=$(TWO_LANE_LIMIT_PCT) \
	  $(CHECK_TOOL) scripts/power_ratios.tcl > $(CHECKS_DIR)/power/power.log 2>&1 || status=1; \
	grep -E "^(cell power|parasitics|no parasitics|workload|two_lane|idle|pass|FAIL|Error)\b" \
	  $(CHECKS_DIR)/power/power.log; \
	exit $$status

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
	tools/power_sim.sh $(STRUCTURE_DIR).v $(STRUCTURE_DIR)
	env $(CHECK_ENV) DESIGN=$(RESULTS)/$(STRUCTURE_STAGE).def SDC=$(POWER_SDC) SPEF=$(STRUCTURE_SPEF) \
	  LIB_CORNER=$(POWER_CORNER) OUT_DIR=$(STRUCTURE_DIR) SAIF_SCOPE=rfc_power_window/bench/dut \
	  $(CHECK_TOOL) scripts/clock_structure.tcl > $(STRUCTURE_DIR)/structure.log 2>&1 || \
	  { tail -5 $(STRUCTURE_DIR)/structure.log; exit 1; }
	cat $(STRUCTURE_DIR)/clock_structure.txt
