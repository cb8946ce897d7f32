# Clock pins held off the tree

# The tree builder puts the SRAMs on one macro tree with the clock gates, and then balances that
# tree against the register tree with chains of delay buffers on both. The SRAM clock pins are
# taken off the clock net here, so the macro tree holds only the gates, and post_cts.tcl feeds
# each SRAM from the register tree.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"] {
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
}

# Clock wire estimate
# Global routing keeps clock nets on Metal4 and Metal5 (global_route.tcl), so the tree is built and
# balanced with Metal4's resistance instead of the platform's average over all layers.
set_wire_rc -clock -layer Metal4
