# The only overflow at the default 0.25 was on horizontal M2 and M4 edges above the west
# end of the SRAM row, where the correlator bus enters. Those two layers keep 15% in reserve.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15

# HOLD REPAIR
# The stock step repairs setup and hold after global routing in one call. The hold repair
# gets the same options as at the tree step (HOLD_REPAIR_ARGS), and the setup repair those
# of GLOBAL_ROUTE_REPAIR_ARGS.
if {[llength [info procs ::stock_repair_timing_helper]] == 0} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS) {*}$::env(GLOBAL_ROUTE_REPAIR_ARGS)
  }
}
