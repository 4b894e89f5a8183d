# CONSTRAINTS
# Port budgets follow the tree once it is built, so the constraints are read again before
# timing repair, which the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement

# TREE TUNING
# An optional script that evens out the tree before the SRAM clocks are hung on it.
if {[info exists ::env(CLOCK_TREE_TUNE_TCL)] && $::env(CLOCK_TREE_TUNE_TCL) ne ""} {
  source $::env(CLOCK_TREE_TUNE_TCL)
  estimate_parasitics -placement
}

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from a net of the register
# tree above the flops that drive the SRAM (flow/sram_clocks.tcl). The net is chosen by the
# SRAM's hold at FF first and its setup at SS second: of the nets that leave every SRAM input
# at least the layout's hold margin before any hold buffer, the one with the best setup slack
# into and out of the SRAM; where no net leaves that much, the one with the most hold slack.
# The buffer keeps the pin's 25 fF off the tree.
source [file join [file dirname [info script]] sram_clocks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]

  # The buffer goes 2 um outside the SRAM on its pin edge.
  set box [$sram getBBox]
  lassign [$pin getAvgXY] -> pin_x pin_y
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 2 * $dbu - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set rows [sram_clock_candidates $sram [$buffer findITerm A] $pin]
  print_sram_candidates $sram $rows
  set best [choose_sram_clock $rows $::env(HOLD_SLACK_MARGIN)]
  [$buffer findITerm A] connect [lindex $best 0]
  incr index
}
set_dont_touch [get_cells sram_clock_buffer_*]
estimate_parasitics -placement

foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set feed [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  lassign [sram_slacks $sram] hold setup_in setup_out
  puts [format "SRAM clock %-22s from %-28s %6.1f ps, %5.1f ps ahead of its flops, hold %6.1f, setup in %6.1f, out %6.1f ps" \
    [$sram getName] [[$feed getNet] getName] [clock_arrival $pin] \
    [expr {[mean_flop_arrival $sram] - [clock_arrival $pin]}] $hold $setup_in $setup_out]
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING REPAIR
# Hold is repaired once, after global routing, where the clock wires are routed. A repair
# here times them from the placement and buffers ends that the later one buffers again.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
