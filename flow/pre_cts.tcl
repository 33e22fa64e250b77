# ----------------------------------------------------------------------------
# pre_cts.tcl
# SRAM clock pins held out of the tree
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
