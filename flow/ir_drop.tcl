source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# Each SRAM is taken at 1.5 mW while active; the standard cells at their default activity.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner slow
  }
}

report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
