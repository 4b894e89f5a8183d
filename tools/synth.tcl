lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# LIBRARIES
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stem [string map {L LVT R RVT SL SLVT} $vt]
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${stem}_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_[string map {L LVT R RVT SL SLVT} $vt]_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

# Only DFFHQN flops may remain, so that the scan swap finds a twin for every one. The
# asynchronous-clear flop stays for rfc_reset_sync and rfc_port_release, which are off the
# chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}

# DESIGN
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$rtl_files
set_keep_hierarchy -all -across
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT costs a third more than its twin, so it is taken only where time is short.
set_layout_estimate -figures {leak_price 0.35}
set_thread_count $::env(NUM_CORES)

# TIMING
# Flops are timed as DFFHQN here and become SDFH in layout, about 50 ps slower in
# clock-to-output and setup, so synthesis closes with that much more uncertainty.
read_sdc -read_dir /opt/signoff $sdc
set_clock_uncertainty -setup 78 [get_clocks clk_core]

synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
