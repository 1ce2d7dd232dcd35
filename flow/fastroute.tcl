# global routing layers and their reserve
# M2 reaches the cells' pins on M1 and keeps a quarter of its tracks for the
# detailed router's pin access. The layers above reach no cell pin, and over
# the memories only M5 to M7 are open, so a smaller reserve serves there.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(PIN_LAYER_ROUTING_RESERVE)
set_global_routing_layer_adjustment M3-M7 $::env(UPPER_LAYER_ROUTING_RESERVE)
