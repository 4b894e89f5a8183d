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

# PLACEMENT
# The repair of the tree step rebuilt the logic behind rst_core_n straight onto its pin, which
# the sign-off's port buffer rule fails, so the reset inputs get their buffer too.
export PORT_BUFFER_INPUTS = cor_* cfg_* cir_ready fp_ready rst_core_n rst_cfg_n

# ECO STAGE
# On the first layout the ECO stage's 12 ps on cor_valid into the input buffer's head gate
# signed off at +9.1 ps, since the layout tool's reference register for the port budgets lies
# 3.3 ps from the sign-off's. 16 ps keeps that path above the 10 ps target (run fast_01).
export HEADROOM_SETUP_PS = 16
