# ----------------------------------------------------------------------------
# global_route_pre.tcl
# Routing capacity by layer for global routing
# ----------------------------------------------------------------------------

# Metal2 carries the pin access of every row, so global routing leaves much
# of it to the detailed router. These replace the flat figure that placement
# reads from fastroute.tcl, and are set here so that placement is unchanged.
# At 0.65 and 0.5 on Metal2 and Metal3, 32 gcells overflowed along the pin
# edge of tile pair A (run route-1).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Global routing estimates read 0.24 ns worse than sign-off on route-7, where
# placement estimates read 0.31 ns better, so its repair takes no setup margin
set ::env(SETUP_SLACK_MARGIN) 0
