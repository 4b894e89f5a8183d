proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# WEST: CORRELATOR BUS
set_io_pin_constraint -region left:* -pin_names [port_names cor_*]

# EAST: COMBINED CIR AND FIRST-PATH REPORT
set_io_pin_constraint -region right:* -pin_names [port_names {cir_* fp_*}]

# NORTH: REGISTER PORT
set_io_pin_constraint -region top:* -pin_names [port_names {cfg_* clk_cfg rst_cfg_n}]

# SOUTH: CORE CLOCK, RESET AND TEST
# The core clock and reset enter at the middle of the south edge, under the SRAM row, so
# the tree starts equally far from both halves.
set centre_region "bottom:[expr {$die_centre - 4}]-[expr {$die_centre + 4}]"
set_io_pin_constraint -region $centre_region -pin_names [port_names {clk_core rst_core_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode}]
