# Standard-cell power of each activity run, broken down by unit and by class of cell.
# Inputs as for the power ratio check: DESIGN (netlist), SDC, SPEF, LIB_CORNER, OUT_DIR
# (holding workload.saif, two_lane.saif, idle.saif) and SAIF_SCOPE. Writes breakdown.csv
# to OUT_DIR and prints the table.
#
# Unit: the first part of a cell's hierarchical name (u_lane2, u_est, ...). Cells that the
# layout added (clock buffers, hold buffers, repair buffers) have no unit in their names;
# each takes the unit of everything it drives, found from the sinks backwards, or "shared"
# where its loads lie in more than one unit.
# Class: clock tree (a buffer or inverter whose output reaches clock pins), clock gate,
# flop, hold buffer (the layout's hold repair), other logic.

source [file join [file dirname [info script]] load_design.tcl]
if {![info exists corner]} {
  error "no library corner given (LIB_CORNER)"
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
source [file join [file dirname [info script]] power_common.tcl]

set sta_corner [sta::cmd_scene]

# BREAKDOWN_DEPTH = 2 splits each unit by its next level of hierarchy.
set ::unit_depth [expr {[info exists ::env(BREAKDOWN_DEPTH)] ? $::env(BREAKDOWN_DEPTH) : 1}]
proc name_unit {name} {
  set parts [split [string map {\\ {}} $name] ./]
  if {![string match u_* [lindex $parts 0]] || [llength $parts] < 2} {
    return ""
  }
  set depth [expr {min($::unit_depth, [llength $parts] - 1)}]
  join [lrange $parts 0 [expr {$depth - 1}]] .
}

# CLASSES AND UNITS
set unit_of [dict create]
set class_of [dict create]
set unplaced {}
# Clock tree: buffers and inverters found backwards from the clock pins of flops, gates and
# SRAMs.
proc getdef {d key default} {
  if {[dict exists $d $key]} {
    return [dict get $d $key]
  }
  return $default
}
set tree_cells [dict create]
set front {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property [get_property $inst liberty_cell] name]
  if {[regexp {^(DFF|SDF|ICG)} $master]} {
    lappend front [get_pins -of_objects $inst -filter "name == CLK"]
  } elseif {[string match fakeram* $master]} {
    lappend front [get_pins -of_objects $inst -filter "name == clk"]
  }
}
while {[llength $front]} {
  set next {}
  foreach pin $front {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set master [get_property [get_property $cell liberty_cell] name]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![dict exists $tree_cells $name]} {
        dict set tree_cells $name 1
        lappend next [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  set front [concat {*}$next]
}
puts "[dict size $tree_cells] clock tree cells"

foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  set master [get_property [get_property $inst liberty_cell] name]
  set unit [name_unit $name]
  if {[string match ICG* $master]} {
    set class "clock gate"
  } elseif {[string match DFF* $master] || [string match SDF* $master] || [string match fakeram* $master]} {
    set class flop
  } elseif {[regexp {^hold[0-9]+} $name]} {
    set class "hold buffer"
  } else {
    set class other
    if {[dict exists $tree_cells $name]} {
      set class "clock tree"
    }
  }
  dict set class_of $name $class
  if {$unit ne ""} {
    dict set unit_of $name $unit
  } else {
    lappend unplaced $inst
  }
}

# Cells without a unit take the unit of their loads, repeated until nothing changes.
set loads [dict create]
foreach inst $unplaced {
  set names {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend names [get_full_name [get_cells -of_objects $load]]
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend names ""
    }
  }
  dict set loads [get_full_name $inst] $names
}
dict set unit_of "" ports
set left [dict keys $loads]
set changed 1
while {$changed} {
  set changed 0
  set waiting {}
  foreach name $left {
    set units [dict create]
    set open 0
    foreach load [dict get $loads $name] {
      if {[dict exists $unit_of $load]} {
        dict set units [dict get $unit_of $load] 1
      } else {
        set open 1
      }
    }
    if {[dict size $units] > 1} {
      dict set unit_of $name shared
      set changed 1
    } elseif {!$open && [dict size $units] == 1} {
      dict set unit_of $name [lindex [dict keys $units] 0]
      set changed 1
    } else {
      lappend waiting $name
    }
  }
  set left $waiting
}
foreach name $left {
  dict set unit_of $name shared
}

# POWER
set runs [expr {[info exists ::env(BREAKDOWN_RUNS)] ? $::env(BREAKDOWN_RUNS) : {workload two_lane idle}}]
set table [dict create]
foreach run $runs {
  annotate [file join $::env(OUT_DIR) $run.saif] $::env(SAIF_SCOPE)
  foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {[string match fakeram* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    set total [lindex [sta::instance_power $inst $sta_corner] 3]
    set key [list [dict get $unit_of $name] [dict get $class_of $name]]
    dict set table $key $run [expr {[getdef [getdef $table $key {}] $run 0.0] + $total}]
  }
}

set out [open [file join $::env(OUT_DIR) breakdown.csv] w]
puts $out "unit,class,[join [lmap r $runs {string cat $r _mW}] ,]"
puts [format "%-12s %-12s %10s %10s %10s" unit class workload two_lane idle]
set sums [dict create]
foreach key [lsort [dict keys $table]] {
  set row [lmap r $runs {expr {1e3 * [getdef [dict get $table $key] $r 0.0]}}]
  puts $out "[join $key ,],[join [lmap v $row {format %.4f $v}] ,]"
  puts [format "%-12s %-12s %10.4f %10.4f %10.4f" {*}$key {*}$row]
  foreach r $runs v $row {
    dict set sums $r [expr {[getdef $sums $r 0.0] + $v}]
  }
}
close $out
puts [format "%-25s %10.4f %10.4f %10.4f" total {*}[lmap r $runs {dict get $sums $r}]]
