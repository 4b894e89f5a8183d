package require json

source [file join [file dirname [info script]] load_design.tcl]
if {![info exists corner]} {
  error "no library corner given (LIB_CORNER)"
}
puts "cell power at the $corner corner"
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  puts "no parasitics: wire loads are left out"
}

# The simulator's activity file holds the nets of the flat netlist, which read_saif would
# match only to the top ports, so each net's toggle rate and duty go to its pins here.
proc annotate {path scope} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set stack {}
  set duration 0
  set nets {}
  set pins 0
  set seconds_per_unit [sta::time_ui_sta 1.0]
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)} $line -> multiplier unit]} {
      set timescale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack $name
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name t0 t1 toggles]} {
      if {[join $stack /] ne "$scope/NET"} {
        continue
      }
      if {$duration == 0} {
        error "$path: no DURATION before the nets"
      }
      set net [get_nets -quiet [string map {\\ {}} $name]]
      if {$net eq ""} {
        continue
      }
      set net_pins [get_pins -quiet -of_objects $net]
      if {[llength $net_pins] == 0} {
        continue
      }
      set density [expr {$toggles / ($duration * $timescale / $seconds_per_unit)}]
      set_power_activity -pins $net_pins -density $density -duty [expr {double($t1) / $duration}]
      incr pins [llength $net_pins]
      lappend nets $name
    }
  }
  if {[llength $nets] == 0} {
    error "$path: no net of scope $scope was found in the design"
  }
  return [list $nets $pins [expr {$duration * $timescale * 1e9}]]
}

# Standard-cell power is the total without the SRAM macros.
proc cell_power {} {
  set report [file join $::env(OUT_DIR) power.json]
  report_power -format json -digits 6 > $report
  set file [open $report]
  set groups [json::json2dict [read $file]]
  close $file
  expr {[dict get $groups Total total] - [dict get $groups Macro total]}
}

# RUNS
# Each run sets every net that the first one set, so no activity is left over from the run
# before, and nothing needs to be unset (which takes minutes).
set all_pins [llength [get_pins -hierarchical *]]
set power [dict create]
foreach run {workload two_lane idle} {
  lassign [annotate [file join $::env(OUT_DIR) $run.saif] $::env(SAIF_SCOPE)] nets pins window_ns
  if {![info exists first_nets]} {
    set first_nets [lsort $nets]
  } elseif {[lsort $nets] ne $first_nets} {
    error "$run: activity covers other nets than the workload's"
  }
  set coverage [expr {100.0 * $pins / $all_pins}]
  if {$coverage < 95} {
    error "$run: only [format %.1f $coverage]% of pins have activity"
  }
  dict set power $run [cell_power]
  puts [format "%-9s %8.3f mW over %7.1f ns, %d nets and %.1f%% of pins annotated" \
    $run [expr {1e3 * [dict get $power $run]}] $window_ns [llength $nets] $coverage]
}

# RATIOS
set faults 0
foreach {run limit} [list two_lane $::env(TWO_LANE_LIMIT_PCT) idle $::env(IDLE_LIMIT_PCT)] {
  set ratio [expr {100.0 * [dict get $power $run] / [dict get $power workload]}]
  if {$ratio > $limit} {
    puts [format "FAIL %-9s %5.1f%% of four-lane power, limit %s%%" $run $ratio $limit]
    incr faults
  } else {
    puts [format "pass %-9s %5.1f%% of four-lane power, limit %s%%" $run $ratio $limit]
  }
}
if {$faults} {
  exit 1
}
