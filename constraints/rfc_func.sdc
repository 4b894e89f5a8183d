set core_period 943
set cfg_period 4000
# The register port crossing and the reset skew are bounded by one functional core period.
set crossing_bound 943

set west_delay 380
set east_delay 470
set north_delay 1800
set south_delay 470
set south_cfg_delay 1800
set reset_bypass 0

# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rfc_common.sdc]
