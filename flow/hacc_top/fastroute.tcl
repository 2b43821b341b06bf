# Global routing layers and their reserve for the detailed router

# M6 and M7 keep 15% in place of the platform's 25%. In the north strip M6
# carries only long east-west wires between the supply straps, and no cell
# pin lies on either layer. At 25% the last few gcell edges of the strip
# stayed one track over the reserve, with free tracks on all of them.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
