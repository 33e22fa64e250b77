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

# The reset trees were held dont_touch through placement repair, the clock
# tree and its repair. Antenna repair stops with ODB-0373 when it puts a
# diode on a dont_touch net (trial rfix16-route-3), so the hold is released
# here, and the trees, which meet their slew and fanout limits, are left as
# built by the repair of this step.
if {[info exists ::env(RFIX_RESET_TREES)]} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr released
    }
  }
  utl::info FLW 963 "Reset tree nets and buffers released from dont_touch: $released"
}
