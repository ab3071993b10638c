# Global-route capacity of the top
# The nets that run along the top's narrow strips need every track of the upper layers: with 0.15 held back there,
# global routing ended with 22 overflows on Metal4 and TopMetal1 (GRT-0116).
source flow/common/global_route_layers.tcl
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0
