# Global routing layers and adjustments

# The placer reads the floorplan's lighter setting (fastroute.tcl). The first detailed route left
# about 14,700 violations after three passes, nearly all shorts and spacing on Metal2, while global
# routing had Metal4 at 7% and Metal5 at 14% use. Reserving more of Metal2 and Metal3 here moves
# the long wires up and leaves Metal2 to pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Clock nets take Metal4 and Metal5, whose resistance is about a quarter of Metal2's, since the
# tree's latency is mostly wire delay. pre_cts.tcl builds the tree with the same estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
