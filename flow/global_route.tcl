# Global routing layers

# Clock nets take Metal4 and Metal5, whose resistance is about a quarter of Metal2's, since the
# tree's latency is mostly wire delay. pre_cts.tcl builds the tree with the same estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
