# ----------------------------------------------------------------------------
# clock_fanout.tcl
# Clock tree nets split to the fanout limit
# ----------------------------------------------------------------------------

# With repeaters every 400 um the tree builder drove the 32 branches of a
# gated clock and the 16 of ring_clk from one root buffer (run
# rfix16-route-4), over Liberty's fanout limit of 8, which binds clock nets
# too. Each such net gets one level of sg13g2_buf_16, each buffer at the
# centre of a group of at most eight loads, so that every load of the net
# gains about the same delay.
set fanout_limit 8
set block        [ord::get_db_block]

estimate_parasitics -placement

proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Groups of near-equal size, split along the longer side
proc split_loads {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set low_groups [expr {$groups / 2}]
  set low_count  [expr {round(double([llength $points]) * $low_groups / $groups)}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
    [split_loads [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]]
}

# ----------------------------------------------------------------------------
# Nets over the limit
# ----------------------------------------------------------------------------

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > $fanout_limit} {
    lappend wide_nets [list $net $loads]
  }
}

set added 0
foreach item $wide_nets {
  lassign $item net loads
  set name   [$net getName]
  set points [lmap iterm $loads {load_point $iterm}]
  set groups [expr {([llength $points] + $fanout_limit - 1) / $fanout_limit}]
  set index 0
  foreach group [split_loads $points $groups] {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $name] \
      -load_pins [get_pins [lmap point $group {lindex $point 2}]] -location [list $x $y] \
      -buffer_name ${name}_fan${index}_buffer -net_name ${name}_fan${index}
    incr index
    incr added
  }
  utl::info FLW 964 "Clock net $name: [llength $loads] loads split over $groups buffers"
}
utl::info FLW 965 "Clock nets over the fanout limit: [llength $wide_nets], buffers added: $added"
