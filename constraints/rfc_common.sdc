# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk_core]
set cfg_timing [at_mean_arrival clk_cfg]

# WEST: CORRELATOR BUS
set west_inputs [get_ports {cor_valid cor_data[*] cor_first cor_frag[*] cor_phase[*] cor_drift[*]}]
set west_outputs [get_ports cor_ready]
set_input_delay {*}$core_timing -max $west_delay $west_inputs
set_input_delay {*}$core_timing -min 0 $west_inputs
set_output_delay {*}$core_timing -max $west_delay $west_outputs
set_output_delay {*}$core_timing -min 0 $west_outputs

# EAST: COMBINED CIR AND FIRST-PATH REPORT
set east_inputs [get_ports {cir_ready fp_ready}]
set east_outputs [get_ports {cir_valid cir_data[*] cir_last fp_valid fp_found fp_index[*] fp_frac[*]}]
set_input_delay {*}$core_timing -max $east_delay $east_inputs
set_input_delay {*}$core_timing -min 0 $east_inputs
set_output_delay {*}$core_timing -max $east_delay $east_outputs
set_output_delay {*}$core_timing -min 0 $east_outputs

# NORTH: REGISTER PORT
set north_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set north_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_timing -max $north_delay $north_inputs
set_input_delay {*}$cfg_timing -min 0 $north_inputs
set_output_delay {*}$cfg_timing -max $north_delay $north_outputs
set_output_delay {*}$cfg_timing -min 0 $north_outputs

# SOUTH: SCAN AND TEST
# scan_en and test_mode carry no delay. Case analysis holds them in each sign-off mode, and
# layout leaves them untimed.
# Chain 15 holds the clk_cfg flops, so its ends are timed on clk_cfg like the north port.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_timing -max $south_delay $core_scan_inputs
set_input_delay {*}$core_timing -min 0 $core_scan_inputs
set_output_delay {*}$core_timing -max $south_delay $core_scan_outputs
set_output_delay {*}$core_timing -min 0 $core_scan_outputs
set_input_delay {*}$cfg_timing -max $south_cfg_delay [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_timing -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_timing -max $south_cfg_delay [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_timing -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set reset_sync_clears [all_registers -async_pins]
if {$reset_bypass} {
  # With test_mode high the reset pins bypass the synchronizers and the port flop, and drive the
  # logic as timed inputs.
  set_input_delay {*}$core_timing -max $south_delay [get_ports rst_core_n]
  set_input_delay {*}$core_timing -min 0 [get_ports rst_core_n]
  set_input_delay {*}$cfg_timing -max $north_delay [get_ports rst_cfg_n]
  set_input_delay {*}$cfg_timing -min 0 [get_ports rst_cfg_n]
} else {
  # The reset pins are asynchronous and end at the clear pins of the synchronizers and of the
  # core's port flop, the only asynchronous pins in the block. One core period bounds each
  # wire. The port flop's D, the core synchronizer's second stage, is low whenever the pin
  # releases, so the skew of its clear against the synchronizer's changes nothing.
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_sync_clears
  if {[info exists reset_removal] && $reset_removal} {
    # Layout times the reset pins as scan shift does, arriving at the mean clock edge, so
    # that hold repair also sees removal at the synchronizer clears.
    set_input_delay {*}$core_timing 0 [get_ports rst_core_n]
    set_input_delay {*}$cfg_timing 0 [get_ports rst_cfg_n]
  } else {
    # Removal is not checked in func because the synchronizer releases on its own clock.
    set_false_path -hold -from $reset_ports -to $reset_sync_clears
  }
}

# REGISTER PORT CROSSING
# The register port is the only path between the clocks: request and acknowledge levels
# pass rfc_sync, and address, data and read data are held while they are up. The bounds
# name the clocks, not the flops, because the scan swap makes the flops anew.
# The held payload must settle within one core period, before the synchronized request
# that qualifies it can be seen.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Read data and the acknowledge level go back under the same rule.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold is cut into clk_core because the receiver samples only held or synchronized values.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold is cut into clk_cfg for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
