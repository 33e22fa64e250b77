# ----------------------------------------------------------------------------
# global_place_post.tcl
# Output registers to the SRAM pins, then the scan chains
# ----------------------------------------------------------------------------

source $::env(RFIX_BUILD)/floorplan/rfix_registers.tcl
source $::env(RFIX_FLOW_DIR)/scan_stitch.tcl
