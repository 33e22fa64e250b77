# ----------------------------------------------------------------------------
# global_place_post.tcl
# Register file release, SRAM output registers, scan chains
# ----------------------------------------------------------------------------

# Repair buffers of one group, back beside their cells
source $::env(RFIX_FLOW_DIR)/group_buffer_place.tcl

# The register file array was held FIRM through global placement. It is
# released to PLACED, so that repair can size its cells and detailed
# placement only legalizes them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 956 "Register file cells released after global placement: $released"

source $::env(RFIX_BUILD)/floorplan/rfix_registers.tcl
source $::env(RFIX_FLOW_DIR)/scan_stitch.tcl
