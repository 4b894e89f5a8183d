source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the layout"
  }
  return $inst
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc endpoint_slacks {registers} {
  set setup {}
  set hold {}
  foreach name $registers {
    set pin [get_pins "[string map {\[ \\\[ \] \\\]} $name]/D"]
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]
}

# BEFORE
estimate_parasitics -placement
lassign [endpoint_slacks $eco_changed_registers] setup_before hold_before
puts [format "ECO: changed registers before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# REMOVED LOGIC
set touched_nets {}
foreach name $eco_removed {
  set inst [find_inst $name]
  lappend touched_nets {*}[lmap net [signal_nets $inst] { $net getName }]
  odb::dbInst_destroy $inst
}

# ADDED LOGIC
set new_cells {}
foreach entry $eco_added {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net_name
  }
  lappend new_cells $inst
}

# REGISTER INPUTS
foreach entry $eco_reconnected {
  lassign $entry name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched_nets [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

# Nets of the removed logic that now connect nothing go too.
set changed_nets {}
foreach net_name [lsort -unique $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend changed_nets $net
  }
}

# PLACEMENT
# Each new cell starts at the mean of its drivers and loads, old cells first, and is then
# legalized into the nearest free sites while every other cell stays locked. Reused nets
# can have loads far away, so an input counts only its driver.
proc pin_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst] || [$other isOutputSignal] == $output} {
        continue
      }
      lassign [dict get $placed $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set placed {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting $new_cells
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst $centre
  }
  if {[llength $next] == [llength $waiting]} {
    error "ECO: [llength $next] new cells connect to no placed cell"
  }
  set waiting $next
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set centre [pin_centre $inst $placed]
    $inst setLocation {*}$centre
    dict set placed $inst $centre
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# TIMING OF THE CHANGE
estimate_parasitics -placement
lassign [endpoint_slacks $eco_changed_registers] setup_after hold_after
puts [format "ECO: changed registers after placement, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
report_worst_slack -max
report_worst_slack -min

# ROUTING
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $new_cells] cells added, [llength $eco_removed] removed, [llength $changed_nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
