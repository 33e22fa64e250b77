# ----------------------------------------------------------------------------
# region_report.tcl
# Cell density of the placement regions by unit
# ----------------------------------------------------------------------------

package require json

# The regions are taken off before detailed placement, so their boxes come
# from the floorplan record
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set source [open $::env(REGION_FLOORPLAN)]
set layout [json::json2dict [read $source]]
close $source

set regions {}
foreach box [dict get $layout fft_boxes] {
  lappend regions [list fft {^(u_regfile|u_butterfly|u_window|u_fft_sequencer)\.} $box]
}
set lane 0
foreach box [dict get $layout lane_boxes] {
  lappend regions [list lane$lane "^u_detector\\.g_lane\\\[$lane\\\]\\." $box]
  incr lane
}
if {[llength $regions] == 0} {
  puts "REGION FAIL: no region boxes in $::env(REGION_FLOORPLAN)"
  exit 1
}

# Cell area by region and unit
set index 0
foreach entry $regions {
  set area($index,members) 0.0
  set area($index,all) 0.0
  incr index
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  incr placed
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  set inst_name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $inst_name .] 0]
  if {![string match u_* $unit]} {
    set unit "top and tree"
  }
  set index 0
  foreach entry $regions {
    lassign $entry region pattern box
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area($index,all) [expr {$area($index,all) + $cell_area}]
      if {[regexp $pattern $inst_name]} {
        set area($index,members) [expr {$area($index,members) + $cell_area}]
      }
      if {![info exists units($index)] || ![dict exists $units($index) $unit]} {
        dict set units($index) $unit 0.0
      }
      dict set units($index) $unit [expr {[dict get $units($index) $unit] + $cell_area}]
    }
    incr index
  }
}
if {$placed == 0} {
  puts "REGION FAIL: no placed cells in $::env(REGION_ODB)"
  exit 1
}

# Density table
puts [format "%-6s %-30s %9s %8s %8s  %s" region "box (um)" "um2" members all "largest units inside"]
set index 0
foreach entry $regions {
  lassign $entry region pattern box
  lassign $box x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set shares {}
  foreach {unit unit_area} [lsort -stride 2 -index 1 -real -decreasing $units($index)] {
    if {[llength $shares] < 4} {
      lappend shares [format "%s %.1f%%" $unit [expr {100.0 * $unit_area / $box_area}]]
    }
  }
  puts [format "%-6s %-30s %9.0f %7.1f%% %7.1f%%  %s" $region \
    [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] $box_area \
    [expr {100.0 * $area($index,members) / $box_area}] [expr {100.0 * $area($index,all) / $box_area}] \
    [join $shares ", "]]
  incr index
}
puts "REGION REPORT DONE"
