source [file join [file dirname [info script]] load_design.tcl]
if {![info exists corner]} {
  error "no library corner given (LIB_CORNER)"
}
set mode $::env(MODE)
set sdc constraints/[expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "rfc"}]_$mode.sdc

# This report measures skew and latency only. A clock slew limit in the constraints would need
# its own measurement at every tree pin, so it stops the report instead of passing unseen.
foreach file [list $sdc constraints/rfc_common.sdc] {
  set text [read [set channel [open $file]]]
  close $channel
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
    error "$file limits clock slew (set_max_transition -clock_path), which this report does not measure"
  }
}

# CONSTRAINTS AND PARASITICS
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose test enable is held at 1, as in
# shift mode, so the report holds that pin at 0 instead. The gate's arc from CLK is then live and
# its delay is the same, so the latency behind the gates is measured.
set test_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
if {[llength $test_enables]} {
  set_case_analysis 0 $test_enables
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# TREE
# Count the buffers and inverters between each clock port and its sinks, through the gates.
proc tree_cells {net} {
  set count 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen $inst] || ![regexp {^(BUF|HB|INV|CKINVDC|ICG)} $master]} {
        continue
      }
      dict set seen $inst 1
      if {![string match ICG* $master]} {
        incr count
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}

# TIMER SKEW
# The timer's own worst skew between launch and capture registers, with CRPR and uncertainty.
# Its -clocks option fails in this version, so each report covers all clocks.
set skews [dict create]
foreach check {setup hold} {
  set report [file join $::env(OUT_DIR) skew_${mode}_${corner}_$check.txt]
  report_clock_skew -$check -digits 1 > $report
  set clock ""
  foreach line [split [read [set channel [open $report]]] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
    } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
      dict set skews $check $clock $value
    }
  }
  close $channel
}

# SINKS BY CLOCK
set macro_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
set faults 0
puts "$mode mode, $corner corner, parasitics $parasitics"
puts "Latency at register and SRAM clock pins; setup and hold are the timer's worst skews between related registers."
puts [format "%-9s %6s %7s %9s %9s %9s %9s %9s %9s" clock sinks buffers "min ps" "mean ps" "max ps" "skew ps" "setup ps" "hold ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_net [$block findNet $name]
  set buffers [expr {$port_net eq "NULL" ? 0 : [tree_cells $port_net]}]
  # Clock gates hold a latch, so only edge-triggered registers and the SRAMs count as sinks.
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {$name eq "clk_core"} {
    foreach pin $macro_clocks {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set latencies {}
  set unclocked 0
  foreach pin [dict values $sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr unclocked
    } else {
      lappend latencies $arrival
    }
  }
  if {[llength $latencies] == 0} {
    puts "FAIL $name has no clocked sink"
    incr faults
    continue
  }
  set latencies [lsort -real $latencies]
  set minimum [lindex $latencies 0]
  set maximum [lindex $latencies end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

  set worst {}
  foreach check {setup hold} {
    if {![dict exists $skews $check $name]} {
      error "no $check skew for $name in the timer's report"
    }
    lappend worst [dict get $skews $check $name]
  }
  puts [format "%-9s %6d %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $latencies] $buffers \
    $minimum $mean $maximum [expr {$maximum - $minimum}] {*}$worst]

  if {$buffers == 0} {
    puts "FAIL $name has no clock tree: no buffer between the port and its sinks"
    incr faults
  }
  if {$unclocked} {
    puts "FAIL $unclocked sinks of $name have no clock arrival"
    incr faults
  }
}

# Free spare flops have their clock tied low, so no clock reaches them.
source [file join [file dirname [info script]] spare_cells.tcl]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [spare_state $inst] eq "free"} {
    incr spare_flops
  }
}
puts "$spare_flops free spare flops are no sinks: clock tied low"
if {$faults} {
  exit 1
}
