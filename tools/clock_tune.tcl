# Tuning of the built clock tree, sourced by flow/cts.tcl through CLOCK_TREE_TUNE_TCL before
# the SRAM clocks are hung and hold is repaired. laypnr's repair_clock_tree evens out the
# branch offsets that the tree builder leaves (run clock_variance_01).
repair_clock_tree
