# ----------------------------------------------------------------------------
# pins_frozen.tcl
# Pins moved to the level's released positions
# ----------------------------------------------------------------------------

# The pin placer orders each edge's pins by the placement, which the clock
# gates of release 1.3 changed, so 179 of rfix's 207 signal pins moved.
# Every pin goes back to where the released views have it, so a new view
# drops into the same slot.
set block [ord::get_db_block]
source $::env(RFIX_FLOW_DIR)/levels/$::env(RFIX_LEVEL)_pins.tcl

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] != 1} {
    utl::error FLW 960 "Pin [$bterm getName] has [llength [$bterm getBPins]] shapes after the frozen placement"
  }
  incr placed
}
utl::info FLW 961 "Pins at their released positions: $placed"

orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
