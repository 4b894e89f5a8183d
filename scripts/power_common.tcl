# Activity annotation and standard-cell power, shared by the power ratio check and the
# power breakdown.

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
