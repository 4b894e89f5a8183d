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
set reset_removal 1

# Layout times the functional clocks with scan_en and test_mode free, so the shift paths
# from flop to flop get hold repair too. The reset pins are timed into the synchronizer
# clears for removal, which the shift mode checks.
source [file join [file dirname [info script]] rfc_common.sdc]
