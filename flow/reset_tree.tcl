# ----------------------------------------------------------------------------
# reset_tree.tcl
# Balanced buffer trees on the synchronized resets
# ----------------------------------------------------------------------------

# Left to repair, a synchronized reset became a serial chain of up to twelve
# sg13g2_buf_1. The trees are built after the first repair of placement,
# whose buffers on the net are removed first, and are marked dont_touch so
# that later repair and the clock tree step keep them as built.

# Liberty's fanout limit
set tree_fanout 8

# Each buffer takes the smallest size whose loads see at most 0.5 ns at the
# slow corner on placement estimates, well below the data limit, because
# routed nets carried up to 30% more capacitance (run route-1).
set tree_slew   0.5
set tree_cells  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Bisection of {x y pin} points into groups of near-equal size
proc split_points {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]

  set low_groups [expr {$groups / 2}]
  set low_count  [expr {round(double([llength $points]) * $low_groups / $groups)}]
  return [concat \
    [split_points [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
    [split_points [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]]
}

# A buffer goes on the group's point nearest its median rather than on the
# median itself, so that it does not land on a macro, a channel or the keep-out
proc group_centre {points} {
  set middle [expr {[llength $points] / 2}]
  set x [lindex [lsort -real [lmap point $points {lindex $point 0}]] $middle]
  set y [lindex [lsort -real [lmap point $points {lindex $point 1}]] $middle]
  set best [lindex $points 0]
  set best_distance inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [lrange $best 0 1]
}

# Cell centre in um
proc cell_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_point {pin} {
  concat [cell_centre [[sta::sta_to_db_pin $pin] getInst]] [list $pin]
}

# Loads behind buffers, and the buffers
proc buffered_fanout {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set following {}
    foreach fanout $nets {
      foreach pin [get_pins -of_objects $fanout -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          lappend buffers $cell
          lappend following [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $following
  }
  list $sinks $buffers
}

# insert_buffer appends a number to the names that it is given
# A net may not share its buffer's name, since a netlist reader then finds
# a cell and a wire of one name (yosys in sign-off's gate-level simulation)
proc tree_names {buffer name} {
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename ${name}_buffer
  [[$inst findITerm X] getNet] rename $name
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set trees {}
foreach unit $::env(RFIX_RESET_TREES) {

  # Output net of the scan bypass mux
  set held [get_nets -quiet $unit.held]
  if {![llength $held]} {
    utl::error FLW 960 "Reset tree: no net $unit.held"
  }
  set net ""
  set frontier [list $held]
  for {set depth 0} {$depth < 4 && $net eq ""} {incr depth} {
    set following {}
    foreach candidate $frontier {
      set sinks [lindex [buffered_fanout $candidate] 0]
      if {"RESET_B" in [lmap pin $sinks {get_property $pin lib_pin_name}]} {
        set net $candidate
        break
      }
      foreach pin $sinks {
        set cell [get_cells -of_objects $pin]
        if {![llength [get_pins -of_objects $cell -filter "name == CLK"]]} {
          lappend following {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set frontier $following
  }
  if {$net eq ""} {
    utl::error FLW 961 "Reset tree: $unit.held reaches no reset pin"
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]

  # Placement buffers removed
  set buffers [lindex [buffered_fanout $net] 1]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {pin_point $pin}]
  set sink_count [llength $loads]

  # Levels from the sinks up
  set levels {}
  set level 0
  while {[llength $loads] > $tree_fanout} {
    incr level
    set buffers {}
    set next {}
    set index 0
    foreach group [split_points $loads [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}]] {
      set buffer [insert_buffer -buffer_cell [lindex $tree_cells 0] -net $net \
        -load_pins [lmap point $group {lindex $point 2}] -location [group_centre $group] \
        -buffer_name ${unit}_tree -net_name ${unit}_tree]
      tree_names $buffer ${unit}_tree_${level}_${index}
      lappend buffers $buffer
      lappend next [pin_point [get_pins [get_full_name $buffer]/A]]
      incr index
    }
    lappend levels $buffers
    set loads $next
  }

  # Root beside the mux, so that the mux drives one short net
  set root [insert_buffer -buffer_cell [lindex $tree_cells 0] -net $net \
    -load_pins [lmap point $loads {lindex $point 2}] -location [cell_centre $driver] \
    -buffer_name ${unit}_tree -net_name ${unit}_tree]
  tree_names $root ${unit}_tree_root
  lappend levels [list $root]

  dict set trees $unit [dict create net $net sinks $sink_count levels $levels]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# From the sinks up, since each size loads the level above. replace_cell
# drops the estimate of the resized buffer's input net, so every level is
# estimated again before it is sized.
dict for {unit tree} $trees {
  foreach buffers [dict get $tree levels] {
    estimate_parasitics -placement
    foreach buffer $buffers {
      set output [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      foreach cell $tree_cells {
        replace_cell $buffer $cell
        if {[worst_load_slew $output] <= $tree_slew} {
          break
        }
      }
    }
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Protection and summary
# ----------------------------------------------------------------------------

dict for {unit tree} $trees {
  set_dont_touch [dict get $tree net]
  set sizes {}
  set worst 0.0
  foreach buffers [dict get $tree levels] {
    foreach buffer $buffers {
      set output [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      set_dont_touch $buffer
      set_dont_touch $output
      dict incr sizes [get_property $buffer ref_name]
    }
  }
  foreach buffer [lindex [dict get $tree levels] 0] {
    set worst [expr {max($worst, [worst_load_slew [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]])}]
  }
  utl::info FLW 962 [format "Reset tree %s: %d sinks of net %s, buffers by level from the sinks %s, cells %s, worst sink slew %.3f ns" \
    $unit [dict get $tree sinks] [get_full_name [dict get $tree net]] \
    [lmap buffers [dict get $tree levels] {llength $buffers}] $sizes $worst]
}
