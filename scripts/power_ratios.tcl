package require json

source [file join [file dirname [info script]] load_design.tcl]
if {![info exists corner]} {
  error "no library corner given (LIB_CORNER)"
}
puts "cell power at the $corner corner"
read_sdc $::env(SDC)
set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  puts "no parasitics: wire loads are left out"
}

# FOUR-LANE REFERENCE
# The two-lane build is held against the four-lane block's full load, which the four-lane
# check printed. It must have been priced at the same corner and with parasitics alike.
set four_lane ""
if {[info exists ::env(FOUR_LANE_LOG)] && $::env(FOUR_LANE_LOG) ne ""} {
  set path $::env(FOUR_LANE_LOG)
  if {![file readable $path]} {
    error "no four-lane power figure: cannot read $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  if {[lsearch -glob $lines "four-lane workload *"] >= 0} {
    error "$path is the log of a two-lane check"
  }
  set figures [lsearch -all -inline -regexp $lines {^workload\M}]
  if {[llength $figures] != 1} {
    error "$path gives [llength $figures] workload figures, not one"
  }
  if {![regexp {^workload +([0-9]+\.[0-9]+) mW over } [lindex $figures 0] -> milliwatts] || $milliwatts <= 0} {
    error "$path: no workload power in '[lindex $figures 0]'"
  }
  if {[lsearch -exact $lines "cell power at the $corner corner"] < 0} {
    error "$path gives no figure at the $corner corner"
  }
  if {([lsearch -glob $lines "parasitics from *"] >= 0) != $extracted} {
    error "$path and this check differ in their parasitics"
  }
  set four_lane [expr {1e-3 * $milliwatts}]
  puts [format "four-lane workload %8.3f mW from %s" $milliwatts $path]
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
proc ratio {run part whole against limit} {
  global faults
  set ratio [expr {100.0 * $part / $whole}]
  if {$limit eq ""} {
    puts [format "record %-9s %5.1f%% of %s, no limit" $run $ratio $against]
  } elseif {$ratio > $limit} {
    puts [format "FAIL %-9s %5.1f%% of %s, limit %s%%" $run $ratio $against $limit]
    incr faults
  } else {
    puts [format "pass %-9s %5.1f%% of %s, limit %s%%" $run $ratio $against $limit]
  }
}

set workload [dict get $power workload]
if {$four_lane eq ""} {
  ratio two_lane [dict get $power two_lane] $workload "four-lane power" $::env(TWO_LANE_LIMIT_PCT)
  ratio idle [dict get $power idle] $workload "four-lane power" $::env(IDLE_LIMIT_PCT)
} else {
  ratio workload $workload $four_lane "four-lane workload" $::env(TWO_LANE_LIMIT_PCT)
  ratio idle [dict get $power idle] $workload "two-lane workload" $::env(IDLE_LIMIT_PCT)
  ratio two_lane [dict get $power two_lane] $workload "two-lane workload" ""
  ratio idle [dict get $power idle] $four_lane "four-lane workload" ""
}
# The last line: the recipe counts a ratio as failed, or the run as complete, only with it.
puts "ratios: $faults failed"
if {$faults} {
  exit 1
}
