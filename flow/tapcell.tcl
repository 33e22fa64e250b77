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
