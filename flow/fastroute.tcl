set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cells' pin access, so global routing leaves half of it
# to the detailed router. The macro column blocks Metal2 and Metal4, so all
# vertical wiring runs in the two bands. With 0.65 on Metal2 and 0.15 on
# Metal4 the east band had 240 and 576 vertical tracks at mid-height against
# a demand of 237 and 578, and the router spilled band nets over the macros.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
