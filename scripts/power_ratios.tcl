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

source [file join [file dirname [info script]] power_common.tcl]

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
