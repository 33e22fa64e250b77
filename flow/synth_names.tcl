# ----------------------------------------------------------------------------
# synth_names.tcl
# Flat names for the units kept by synthesis
# ----------------------------------------------------------------------------

# Linking the kept units divides names with a slash. They take the dot of a
# flat synthesis instead, as in u_tile_buffer.u_tile_sram_a0.u_macro, which
# the constraints, the sign-off configuration and the reports use.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first / $name] >= 0} {
    $object rename [string map {/ .} $name]
  }
}
