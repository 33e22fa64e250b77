# ----------------------------------------------------------------------------
# tapcell.tcl
# Rows cut around the macros, the channels and the keep-out
# ----------------------------------------------------------------------------

# IHP has no tap or endcap cells. A one-site halo keeps cells off the macro pins.
cut_rows -halo_width_x 0.96 -halo_width_y 0.0 -row_min_width 10

# cut_rows leaves placement blockages alone, so rows that cross a hard
# blockage (the keep-out and the macro channels) are cut around it
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([info exists ::env(RFIX_BAND_ROWS)] && [$blockage getMaxDensity] > 0)} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]
        || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west [expr {([$area xMin] - $x) / $step}]
    set east_x [expr {$x + (([$area xMax] - $x + $step - 1) / $step) * $step}]
    set east [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step
    }
  }
}

# The SRAMs draw NWell along their pin edge, 0.225 um past the macro
# outline, and a cell draws its NWell 0.39 um past the NWell side of its
# row. Rows that face a pin edge with their NWell side closer than the
# kit's 1.8 um PWell width between wells of different nets (NW.b1) lose
# the part beneath the macro. Pair A's pin band kept such a row at the
# frozen outline of rfix16 (run rfix16-route-6).
set dbu         [$block getDbUnitsPerMicron]
set well_gap    [expr {round((1.8 + 0.225 + 0.39) * $dbu)}]
set well_margin [expr {round(0.24 * $dbu)}]
set well_cuts   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set orient [$row getOrient]
    if {[$box xMax] <= [$macro xMin] - $well_margin || [$box xMin] >= [$macro xMax] + $well_margin} {
      continue
    }
    if {$pins_south} {
      set facing [expr {$orient eq "R0" && [$box yMax] <= [$macro yMin] && [$macro yMin] - [$box yMax] < $well_gap}]
    } else {
      set facing [expr {$orient eq "MX" && [$box yMin] >= [$macro yMax] && [$box yMin] - [$macro yMax] < $well_gap}]
    }
    if {!$facing} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set west [expr {max(0, ([$macro xMin] - $well_margin - $x) / $step)}]
    set east_x [expr {$x + (([$macro xMax] + $well_margin - $x + $step - 1) / $step) * $step}]
    set east [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step
    }
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step
    }
    incr well_cuts
  }
}
utl::info FLW 966 "Rows cut beneath an SRAM pin edge for well spacing: $well_cuts"
