# ----------------------------------------------------------------------------
# clock_floor.tcl
# Early clk registers moved behind one more buffer
# ----------------------------------------------------------------------------

# The tree builder leaves two kinds of register a buffer level early: single
# registers hung on a trunk net beside its child buffers, and the leaves of
# gated branches that it balanced short (the detector's). Every net that
# reaches a register earlier than the latest register less the skew target
# gets one more leaf buffer in front of its registers, which adds one leaf
# stage and keeps the moved registers below the latest one. It runs ahead
# of the SRAM taps, so that their leads count from the moved registers.
set skew_target   [expr {$::env(RFIX_SKEW_TARGET)}]
set block         [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(RFIX_CLOCK_LEAF_BUFFER)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

proc register_arrivals {} {
  set ::arrivals {}
  set ::register_pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
      continue
    }
    lappend ::arrivals [get_property $pin arrival_max_rise]
    dict set ::register_pins [$iterm getNet] $iterm [lindex $::arrivals end]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# True where a net is reached from the clk port through buffers alone
proc free_running {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

register_arrivals

# ----------------------------------------------------------------------------
# Late nets moved up the tree
# ----------------------------------------------------------------------------

# Registers left alone among gated groups, such as the record output's
# control registers beside its ports, hang on the far end of a long level
# net and arrive up to 0.3 ns after all others, which would set the floor
# for the whole tree. The leaf buffer of a free-running net whose registers
# all arrive after the 99th percentile is moved onto the free-running tree
# net within 300 um that brings them nearest the median.
set sorted   [lsort -real $::arrivals]
set last     [expr {[llength $sorted] - 1}]
set bulk     [lindex $sorted [expr {round(0.99 * $last)}]]
set median   [lindex $sorted [expr {round(0.5 * $last)}]]
set reach    [expr {300.0 * [$block getDbUnitsPerMicron]}]

set taps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] < 9 && [free_running $net]} {
    lappend taps $net
  }
}

proc earliest_on {net} {
  set earliest 1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $earliest
}

# Each candidate is tried and timed, and kept only if the registers come
# 0.05 ns nearer the median without falling below the 99th percentile less
# the skew target, since the new wire to a far tap can cost as much as it
# saves, and a tap on a delay chain can land a nanosecond early
set late 0
set late_nets {}
dict for {net pins} $::register_pins {
  set leaf [driver_of $net]
  if {[tcl::mathfunc::min {*}[dict values $pins]] > $bulk && $leaf ne ""
      && [string match sg13g2_buf* [[$leaf getMaster] getName]] && [free_running $net]} {
    lappend late_nets $net
  }
}
foreach net $late_nets {
  set leaf      [driver_of $net]
  set input     [$leaf findITerm A]
  set original  [$input getNet]
  set earliest  [earliest_on $net]
  set own_delay [expr {$earliest - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
  set leaf_box  [$input getBBox]
  set ranked    {}
  foreach tap $taps {
    if {$tap eq $net || $tap eq $original} {
      continue
    }
    set distance 1e9
    foreach iterm [$tap getITerms] {
      set box [$iterm getBBox]
      set distance [expr {min($distance, abs([$box xCenter] - [$leaf_box xCenter]) + abs([$box yCenter] - [$leaf_box yCenter]))}]
    }
    if {$distance > $reach} {
      continue
    }
    set expected [expr {[get_property [get_pins [[driver_of $tap] getName]/X] arrival_max_rise] + $own_delay}]
    if {$expected < $earliest - 0.05} {
      lappend ranked [list $tap [expr {abs($expected - $median)}]]
    }
  }
  set kept ""
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 3] {
    set tap [lindex $candidate 0]
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set moved [earliest_on $net]
    if {abs($moved - $median) < abs($earliest - $median) - 0.05 && $moved >= $bulk - $skew_target} {
      set kept $tap
      break
    }
    $input disconnect
    $input connect $original
  }
  if {$kept eq ""} {
    estimate_parasitics -placement
    utl::info FLW 931 [format "Late net %s at %.3f ns: no tap gains" [$net getName] $earliest]
    continue
  }
  utl::info FLW 931 [format "Late net %s at %.3f ns: leaf %s moved from %s to %s, now %.3f ns" \
    [$net getName] $earliest [$leaf getName] [$original getName] [$kept getName] $moved]
  if {[llength [$kept getITerms]] >= 9} {
    set taps [lsearch -all -inline -not -exact $taps $kept]
  }
  incr late
}
register_arrivals

set latest [tcl::mathfunc::max {*}$::arrivals]
set floor  [expr {$latest - $skew_target}]
dict for {net pins} $::register_pins {
  dict for {iterm arrival} $pins {
    if {$arrival == $latest} {
      utl::info FLW 932 [format "Latest register %s at %.3f ns on %s, 99th percentile %.3f ns" \
        [[$iterm getInst] getName] $latest [$net getName] $bulk]
    }
  }
}

# ----------------------------------------------------------------------------
# One buffer for each early net
# ----------------------------------------------------------------------------

set moved 0
set index 0
dict for {net pins} $::register_pins {
  if {[tcl::mathfunc::min {*}[dict values $pins]] >= $floor} {
    continue
  }
  set registers [dict keys $pins]

  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_floor_$index"]
  set output [odb::dbNet_create $block "clknet_floor_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr moved [llength $registers]
  incr index
}
utl::info FLW 930 [format "Clock floor %.3f ns: %d registers on %d nets moved behind a buffer" $floor $moved $index]

global_connect
detailed_placement
estimate_parasitics -placement
