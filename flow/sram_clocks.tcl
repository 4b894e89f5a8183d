# Procedures that hang each SRAM clock pin on the register tree, sourced by flow/cts.tcl and
# by scripts/sram_clock_table.tcl. Arrivals are the slow corner's (the latest); hold slack
# is the least over both corners, which is the fast corner's on these paths.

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

# The least of a pin property over pins; a pin that no path reaches gives no value.
proc least_of {pins property} {
  set least ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  if {$least eq ""} {
    error "no timed path at the pins of an SRAM ($property)"
  }
  return $least
}

# Hold slack into the SRAM and out of it to the read-data registers (the least over both
# corners), setup slack into it and out of it (slow corner).
proc sram_slacks {sram} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name eq "clk"} {
      continue
    }
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  set hold [expr {min([least_of $inputs slack_min], [least_of $outputs slack_min])}]
  list $hold [least_of $inputs slack_max] [least_of $outputs slack_max]
}

# One row for each net above the SRAM's flops: net, arrival at the SRAM clock pin, advance
# on the flops' mean, hold slack into and out of the SRAM, setup slack into and out of it. The buffer
# input is left unconnected.
proc sram_clock_candidates {sram input pin} {
  set candidates {}
  foreach flop [launching_flops $sram] {
    foreach tree_net [ungated_branch $flop] {
      dict set candidates [$tree_net getName] $tree_net
    }
  }
  if {![dict size $candidates]} {
    error "no ungated tree net found for [$sram getName]"
  }
  set mean [mean_flop_arrival $sram]
  set rows {}
  dict for {name tree_net} $candidates {
    $input connect $tree_net
    estimate_parasitics -placement
    set arrival [clock_arrival $pin]
    lappend rows [list $tree_net $arrival [expr {$mean - $arrival}] {*}[sram_slacks $sram]]
    $input disconnect
  }
  return $rows
}

# Of the rows whose hold slack reaches the margin, the one with the best setup slack into
# or out of the SRAM; if none reaches it, the one with the most hold slack.
proc choose_sram_clock {rows margin} {
  set best ""
  foreach row $rows {
    lassign $row net arrival advance hold setup_in setup_out
    if {$hold < $margin} {
      continue
    }
    set setup [expr {min($setup_in, $setup_out)}]
    if {$best eq "" || $setup > [lindex $best 1]} {
      set best [list $net $setup]
    }
  }
  if {$best ne ""} {
    return $best
  }
  foreach row $rows {
    lassign $row net arrival advance hold
    if {$best eq "" || $hold > [lindex $best 1]} {
      set best [list $net $hold]
    }
  }
  return $best
}

proc print_sram_candidates {sram rows} {
  foreach row [lsort -real -index 2 $rows] {
    lassign $row net arrival advance hold setup_in setup_out
    puts [format "  candidate %-22s %-28s %6.1f ps, %5.1f ps ahead, hold %6.1f, setup in %6.1f, out %6.1f ps" \
      [$sram getName] [$net getName] $arrival $advance $hold $setup_in $setup_out]
  }
}
