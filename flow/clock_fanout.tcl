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
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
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

# The loads are moved by the database's own objects, because a net name
# with brackets (clknet_0_u_record_out.g_entry\[0\].u_gate.gated_clk)
# matched nothing in get_nets and left that net whole in release 1.3's
# first build
set master [[ord::get_db] findMaster sg13g2_buf_16]
set added 0
foreach item $wide_nets {
  lassign $item net loads
  set name   [$net getName]
  set points [lmap iterm $loads {load_point $iterm}]
  set groups [expr {([llength $points] + $fanout_limit - 1) / $fanout_limit}]
  foreach group [split_loads $points $groups] {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set buffer [odb::dbInst_create $block $master "clkbuf_fan_$added"]
    set output [odb::dbNet_create $block "clknet_fan_$added"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 964 "Clock net $name: [llength $loads] loads split over $groups buffers"
}

set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs > $fanout_limit} {
    incr over
  }
}
if {$over} {
  utl::error FLW 966 "$over clock nets are still over the fanout limit of $fanout_limit"
}
utl::info FLW 965 "Clock nets over the fanout limit: [llength $wide_nets], buffers added: $added"

global_connect
estimate_parasitics -placement
