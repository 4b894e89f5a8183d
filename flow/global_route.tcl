# The only overflow at the default 0.25 was on horizontal M2 and M4 edges above the west
# end of the SRAM row, where the correlator bus enters. Those two layers keep 15% in reserve.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
