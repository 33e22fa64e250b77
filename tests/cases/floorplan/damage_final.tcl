# ----------------------------------------------------------------------------
# damage_final.tcl
# Damaged final layout that check_floorplan.py must reject
# ----------------------------------------------------------------------------

# A new signal net runs 20 um into the keep-out on Metal4 and has a
# segment on TopMetal1, the cell nearest the keep-out's south-west corner
# moves one site into it, and scan_out[2] loses its driver
set database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/ihp-sg13g2/rfix/base/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set keepout $box
  }
}
set x0 [$keepout xMin]
set y0 [$keepout yMin]

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set net [odb::dbNet_create $block damage_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal4] ROUTED
$encoder addPoint [expr {$x0 - 60000}] [expr {$y0 + 40000}]
$encoder addPoint [expr {$x0 - 40000}] [expr {$y0 + 40000}]
$encoder addTechVia [$tech findVia Via4_XX]
$encoder addPoint [expr {$x0 - 40000}] [expr {$y0 + 60000}]
$encoder addTechVia [$tech findVia Via4_XX]
$encoder addPoint [expr {$x0 + 20000}] [expr {$y0 + 60000}]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr {$x0 - 60000}] [expr {$y0 - 40000}]
$encoder addPoint [expr {$x0 - 20000}] [expr {$y0 - 40000}]
$encoder end

# ----------------------------------------------------------------------------
# Cell
# ----------------------------------------------------------------------------

set nearest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs($x0 - [$box xMax]) + abs($y0 - [$box yMax])}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
$nearest setLocation [expr {$x0 - [[$nearest getMaster] getWidth] + 480}] [expr {$y0 - [[$nearest getMaster] getHeight] + 3780}]

# ----------------------------------------------------------------------------
# Scan output
# ----------------------------------------------------------------------------

# scan_out[2] loses its driver, so chain 2's tail reaches no port
set port_net [[$block findBTerm {scan_out[2]}] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

set cases [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/own_checks"}]/cases
file mkdir $cases
write_db $cases/damaged_final.odb
