# ----------------------------------------------------------------------------
# pre_cts.tcl
# SRAM clock pins held out, clock wire estimate
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers. Each
# SRAM is clocked about 0.5 ns early instead, so its pins are disconnected
# here and tapped from the built tree by post_cts.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 920 "[$inst getName]/A_CLK is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}

utl::info FLW 921 "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"

# Clock wire estimate of the level, in kohm/um and pF/um before the corner
# scale. The tree builder balances its branches on this estimate. At the
# flow's 2.5 ohm/um the trunk wire of run rfix16-route-5 routed 0.15 ns
# faster than estimated, while the delay buffers that balance the gated
# branches against it did not change. The value holds for the rest of the
# tree stage, the skew floor and the SRAM taps included.
if {[info exists ::env(RFIX_CLOCK_WIRE)]} {
  lassign $::env(RFIX_CLOCK_WIRE) resistance capacitance
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  utl::info FLW 927 "Clock wire estimate $resistance kohm/um, $capacitance pF/um"
}
