# Hold slack at FF on the data pins of the flops that hold buffers feed, on a routed layout.
# Inputs: DESIGN, SPEF, LIB_CORNER, PLATFORM_DIR, SDC, FLOPS (file: flop name, tab, buffers),
# OUT. Writes OUT: flop buffers slack_ps.
source [file join [file dirname [info script]] .. load_design.tcl]
# Port budgets follow the tree only when the constraints know it is built (as flow/cts.tcl).
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. flow layer_rc.tcl]
read_spef $::env(SPEF)
set in [open $::env(FLOPS)]
set out [open $::env(OUT) w]
while {[gets $in line] >= 0} {
  lassign [split $line \t] flop count
  set pin [get_pins -quiet "$flop/D"]
  if {$pin eq ""} {
    puts $out "$flop $count nan"
    continue
  }
  set slack [get_property $pin slack_min]
  puts $out [list $flop $count [format %.2f [expr {$slack}]]]
}
close $out
puts "done $::env(DESIGN)"
