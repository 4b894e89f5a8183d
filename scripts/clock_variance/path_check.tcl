# One hold path in full at FF on a routed layout, as a check of hold_slack.tcl.
# Inputs: DESIGN, SPEF, LIB_CORNER, PLATFORM_DIR, SDC, PIN.
source [file join [file dirname [info script]] .. load_design.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. flow layer_rc.tcl]
read_spef $::env(SPEF)
report_checks -path_delay min -to [get_pins $::env(PIN)] -format full_clock_expanded -digits 1 -fields {fanout cap slew}
