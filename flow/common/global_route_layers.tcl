# Global-route capacity by layer
# Detailed routing is most of the run, and a crowded Metal2 slows it most, so the global router keeps more of
# Metal2 and Metal3 free than the platform's flat 0.05. Set here and not at the floorplan, because the placer
# reads the adjustments too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Hold margin of the repair at global route, when the level sets one of its own
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)] && $::env(GRT_HOLD_SLACK_MARGIN) ne ""} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
