# ----------------------------------------------------------------------------
# ci_checks.tcl
# Constraints, macros and supplies after global placement
# ----------------------------------------------------------------------------

set mode     $::env(CI_MODE)
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set results  $build/results/ihp-sg13g2/rfix/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$results/3_3_place_gp.odb"}]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every name in the mode's constraints must match an object. The flow's own
# constraints find their common part through RFIX_FLOW_DIR.
if {![info exists ::env(RFIX_FLOW_DIR)]} {
  set ::env(RFIX_FLOW_DIR) [file normalize flow]
}
utl::teeStringBegin
read_sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "flow/rfix_$mode.sdc"}]
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "$mode constraints: $line"
  }
}

# Every endpoint is timed, by a clock or by a set_max_delay bound, which
# check_setup alone does not count
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained 0
foreach line [split $messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {![llength [find_timing_paths -to $endpoint]]} {
      incr unconstrained
    }
  }
}
if {$unconstrained} {
  lappend failures "$mode constraints: $unconstrained unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax]
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      lappend failures "macro $name overlaps a placement blockage"
    }
  }
  foreach {other other_box} $macros {
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Macro supply pins must be connected as the grid left them. Cells that
# placement added join the supplies later, by the grid's own rules, so every
# other pin is held after global_connect. The grid itself is checked with
# the macros alone, since cells are not yet legal.
proc open_supplies {block macros_only} {
  set count 0
  foreach inst [$block getInsts] {
    if {$macros_only && ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr count
      }
    }
  }
  return $count
}

set open_macro_pins [open_supplies $block 1]
if {$open_macro_pins} {
  lappend failures "$open_macro_pins macro supply pins unconnected"
}
global_connect
set open_pins [open_supplies $block 0]
if {$open_pins} {
  lappend failures "$open_pins supply pins left open by the connection rules"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "CI CHECKS FAIL ($mode)"
} else {
  puts "CI CHECKS PASS ($mode)"
}
