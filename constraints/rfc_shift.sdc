set core_period 10000
set cfg_period 10000
# The register port crossing and the reset skew are bounded by one functional core period.
set crossing_bound 943

set west_delay 2000
set east_delay 2000
set north_delay 2000
set south_delay 2000
set south_cfg_delay 2000
set reset_bypass 1

# Scan shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset synchronizers out, so the reset pins act directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rfc_common.sdc]
