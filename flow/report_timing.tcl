source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)
if {[info exists ::env(SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
# The routed figures read the layout's own extraction, which gave SS hold 5.7 ps better than the
# sign-off's on release 1.1, so they are printed as estimates. The sign-off's slack is the figure
# of record.
set kind [expr {[info exists ::env(SPEF)] ? "estimate from the layout's extraction" : "estimate from placement"}]
puts "Worst slack by corner ($kind, not the sign-off's)"
foreach corner $::env(CORNERS) {
  puts "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]], hold [format %.1f [sta::worst_slack -min -corner $corner]]"
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap} -corner slow -digits 1

# WORST PATHS
# Each line gives the three largest steps of the path, cell or wire, with their delay in ps.
puts "\nWorst setup paths at the slow corner"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -corner slow] {
  set steps {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lappend steps [list [expr {$arrival - $previous}] [get_full_name [get_property $point pin]]]
    }
    set previous $arrival
  }
  set largest [lrange [lsort -real -decreasing -index 0 $steps] 0 2]
  puts [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "          [join [lmap step $largest { format {%.0f %s} {*}$step }] {, }]"
}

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

# CELLS BY UNIT
set units {}
set thresholds {}
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  regsub {\[.*} $unit {} unit
  dict incr units $unit
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold
  dict incr thresholds $threshold
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cells [tcl::mathop::+ {*}[dict values $units]]
puts [format "\nStandard cells %d, %.0f um2" $cells $cell_area]
dict for {threshold count} $thresholds {
  puts [format "  %-3s %6d  %5.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}
set rows {}
dict for {unit count} $units {
  lappend rows [list $unit $count]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts [format "  %-20s %6d" {*}$row]
}
