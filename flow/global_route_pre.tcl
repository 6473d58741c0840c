# ======================================================================
# global_route_pre.tcl
# Routing layers and capacity ahead of global routing
# ======================================================================

# Signals on M2 to M7. Clock nets that reach no register or macro pin,
# the trunk and the upper levels of the local trees, keep to M5 and M6.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M5-M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
