# Metal2 and Metal3 carry most pin access and local wiring, so the global router
# leaves more of their tracks to the detailed router than on Metal4 and Metal5.
# Metal3 and Metal5 are the only horizontal layers in the slice channels, and
# with more held back the router sent about 170 nets around the macro rows at
# four to six times their length (run route-02); the detailed router still
# finishes clean at these values (run route-03, 0 violations).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.28
set_global_routing_layer_adjustment Metal4-Metal5 0.1
