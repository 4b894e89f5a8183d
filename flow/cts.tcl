# CONSTRAINTS
# Port budgets follow the tree once it is built, so the constraints are read again before
# timing repair, which the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net of the
# register tree that brings the pin nearest to 60 ps ahead of the mean of the flops that
# drive the SRAM at the slow corner. The advance pays for most of the SRAM's hold time at
# every corner and adds to the read path. The buffer keeps the pin's 25 fF off the tree.
set sram_advance 60.0
set sram_clock_buffer BUFx4f_ASAP7_75t_R

proc launching_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set flops [$inst getName] $inst
      }
      break
    }
  }
  dict values $flops
}

proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean_flop_arrival {sram} {
  set arrivals [lmap flop [launching_flops $sram] { clock_arrival [$flop findITerm CLK] }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Nets from the flop's clock pin up to the clock port. A flop behind a clock gate gives
# none, since the SRAM clock must not be gated by the enables of its data. An antenna's
# gate is the exception: its SRAM stops with the rest of the antenna, so the branch ends
# at that gate's output.
proc ungated_branch {flop} {
  set branch {}
  set inverted 0
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return $branch
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [string match *u_cg_antenna* [$inst getName]]} {
      if {!$inverted} {
        lappend branch $net
      }
      return $branch
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    if {!$inverted} {
      lappend branch $net
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set target [expr {[mean_flop_arrival $sram] - $sram_advance}]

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
  set input [$buffer findITerm A]

  set candidates {}
  foreach flop [launching_flops $sram] {
    foreach tree_net [ungated_branch $flop] {
      dict set candidates [$tree_net getName] $tree_net
    }
  }
  set best ""
  dict for {name tree_net} $candidates {
    $input connect $tree_net
    estimate_parasitics -placement
    set gap [expr {abs([clock_arrival $pin] - $target)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $tree_net $gap]
    }
    $input disconnect
  }
  if {$best eq ""} {
    error "no ungated tree net found for [$sram getName]"
  }
  $input connect [lindex $best 0]
  incr index
}
set_dont_touch [get_cells sram_clock_buffer_*]
estimate_parasitics -placement

foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set feed [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  puts [format "SRAM clock %-22s from %-28s %6.1f ps, %5.1f ps ahead of its flops" \
    [$sram getName] [[$feed getNet] getName] [clock_arrival $pin] \
    [expr {[mean_flop_arrival $sram] - [clock_arrival $pin]}]]
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING REPAIR
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
