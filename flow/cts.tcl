# Port budgets follow the tree once it is built, so the constraints are read again before
# timing repair, which the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
