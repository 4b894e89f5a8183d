export DESIGN_NAME     = rfc_top
export DESIGN_NICKNAME = rfc_fast
export PLATFORM        = asap7

# OUTLINE
# The speed grade takes the four-lane block's place in the chip: the same outline, pins and
# SRAM row.
export DIE_AREA  = 0 0 247.428 155.453
export CORE_AREA = 1.08 1.08 246.348 154.373

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# CONSTRAINTS
# clk_core at 833 ps; the port budgets stay those of the four-lane block in absolute terms.
export SDC_FILE     = $(FLOW_SCRIPTS)../constraints/rfc_fast_flow.sdc
export RFC_SDC_FILE = $(SDC_FILE)
