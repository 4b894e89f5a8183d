source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -corner slow -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap} -corner slow -digits 1

# WORST ENDPOINT BY UNIT
set worst {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set unit [lindex [split [string map {\\ {}} [get_full_name [$pin instance]]] .] 0]
  regsub {\[.*} $unit {} unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $pin]]
  }
}
puts "\nWorst setup endpoint by unit (ps)"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  puts [format "%-24s %8.1f  %s" $unit $slack $pin]
}
