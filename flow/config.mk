export DESIGN_NAME     = rfc_top
export DESIGN_NICKNAME = rfc
export PLATFORM        = asap7

# OUTLINE
# The outline was fixed at RTL freeze, where 54% of standard cells and SRAMs together and
# a core 1.6 times as wide as tall gave these numbers. They stay fixed, so a later netlist
# cannot move the pins or the SRAM row.
export DIE_AREA  = 0 0 247.428 155.453
export CORE_AREA = 1.08 1.08 246.348 154.373

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
