# Routing layers

# Route signals over the level's layers and clocks from M4 up, where the tree's wires were estimated
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $::env(SF_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "Routing signals on $signal_layers and clocks on $clock_layers"

# Reserve part of every layer's tracks
set_global_routing_layer_adjustment $signal_layers $::env(SF_ROUTE_ADJUSTMENT)
