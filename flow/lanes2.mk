export DESIGN_NAME     = rfc_lanes2
export DESIGN_NICKNAME = rfc_lanes2
export PLATFORM        = asap7

# OUTLINE
# Fixed at the two-lane RTL freeze, where 54% of standard cells and SRAMs together and a
# core 1.6 times as wide as tall gave these numbers.
export DIE_AREA  = 0 0 236.882 148.861
export CORE_AREA = 1.08 1.08 235.764 147.690

# CLOCK TREE
# Lanes, accumulators and the estimator sit below pass gates, so their leaves arrive up to
# about 80 ps after the port registers' mean; scan chains start at an early flop instead.
export SCAN_HEAD_EARLY = 1

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
