# ----------------------------------------------------------------------------
# damage.tcl
# Damaged floorplan that check_floorplan.py must reject
# ----------------------------------------------------------------------------

# Pair A's a1 moves 20 um into its keep-out channel and b0 turns its pins
# south, away from the logic
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build/results/ihp-sg13g2/rfix/base/3_3_place_gp.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_tile_sram_a1* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20000}] $y
  }
  if {[string match *u_tile_sram_b0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

file mkdir $build/cases
write_db $build/cases/damaged.odb
