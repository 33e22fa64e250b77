# ----------------------------------------------------------------------------
# sram_clock.tcl
# Early SRAM clocks tapped from the built tree
# ----------------------------------------------------------------------------

# Each SRAM gets its own buffer, fed from the ungated clk tree net whose
# arrival comes nearest to the mean arrival at the registers around the SRAM
# less the planned lead. Taps are sought twice as far as the registers,
# because near the keep-out the only tree nets within 300 um were leaf-level
# ones (a1 arrived 0.05 ns late in run route-4). The lead pays for the SRAMs'
# input hold and gives the read path its time, and the inputs' setup has
# several nanoseconds to spare.
set sram_lead    0.5
set buffer_delay 0.15
set search       300.0
set tap_search   600.0
set max_fanout   8
set block        [ord::get_db_block]
set units        [$block getDbUnitsPerMicron]

# A level that sets RFIX_SRAM_TAP_ROUNDS counts the lead from the registers
# within 100 um of the pin, as the clock report does, puts the buffer beside
# the tap net's pin nearest to the SRAM and moves the tap until the lead is
# met. With the buffer at the SRAM, the tap net carried a stub of up to
# 600 um and the buffer's own wire was not counted, and the leads of run
# rfix16-route-5 came out at 0.16 to 0.51 ns.
set rounds    [expr {[info exists ::env(RFIX_SRAM_TAP_ROUNDS)] ? $::env(RFIX_SRAM_TAP_ROUNDS) : 0}]
set measured  [expr {$rounds > 0}]
set near_box  100.0
set tolerance 0.05

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# True where a net is reached from the clk port through buffers alone
proc ungated_clk_net {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance_um {inst x y} {
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  return [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# ----------------------------------------------------------------------------
# Candidate taps
# ----------------------------------------------------------------------------

set taps {}
foreach pin [get_pins -quiet clkbuf_*/X] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > $max_fanout || ![ungated_clk_net $net]} {
    continue
  }
  lappend taps [list $net [$iterm getInst] [pin_arrival $pin]]
}
utl::info FLW 926 "Ungated clk tree nets that can take a load: [llength $taps]"

set register_clocks [all_registers -clock_pins -clock clk]

# ----------------------------------------------------------------------------
# Measured taps
# ----------------------------------------------------------------------------

# Registers within the clock report's box around the pin, and the tree nets
# above them
proc near_registers {clock_pin register_clocks near_box} {
  set box [$clock_pin getBBox]
  set reach [expr {$near_box * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set registers {}
  foreach pin $register_clocks {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set other [$iterm getBBox]
    if {abs([$other xCenter] - [$box xCenter]) <= $reach && abs([$other yCenter] - [$box yCenter]) <= $reach} {
      lappend registers $pin
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc upper_nets {pins} {
  set nets {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $nets $net]} {
      dict set nets $net 1
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

# The tap whose arrival plus the buffer's delay comes nearest to the target.
# Each net is reached at its pin nearest to the SRAM. A net above the SRAM's
# own registers is taken where one lies within the tolerance, since the
# shared tree then counts against the derates.
proc choose_tap {taps sram_name target delay own tried tap_search tolerance max_fanout} {
  set pin_box [[[[ord::get_db_block] findInst $sram_name] findITerm A_CLK] getBBox]
  set best {}
  foreach upper {1 0} {
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net driver
      if {($upper && ![dict exists $own $net]) || $net in $tried || [llength [$net getITerms]] > $max_fanout} {
        continue
      }
      set nearest ""
      set nearest_distance 1e9
      foreach iterm [$net getITerms] {
        set distance [distance_um [$iterm getInst] [$pin_box xCenter] [$pin_box yCenter]]
        if {![string match clkbuf_early_* [[$iterm getInst] getName]] && $distance < $nearest_distance} {
          set nearest [$iterm getInst]
          set nearest_distance $distance
        }
      }
      if {$nearest_distance > $tap_search} {
        continue
      }
      set arrival [pin_arrival [get_pins [$driver getName]/X]]
      set error [expr {abs($arrival + $delay - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $nearest $arrival $driver]
      }
    }
    if {[llength $best] && $best_error <= $tolerance} {
      break
    }
  }
  return $best
}

proc move_tap {buffer tap} {
  lassign $tap net beside
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set box [$beside getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# One early buffer for each SRAM
# ----------------------------------------------------------------------------

set early {}
foreach entry $::sram_clock_pins {
  lassign $entry sram_name clock_name
  set sram      [$block findInst $sram_name]
  set clock_pin [$sram findITerm A_CLK]
  set pin_box   [$clock_pin getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  if {$measured} {
    set near [near_registers $clock_pin $register_clocks $near_box]
    if {![llength $near]} {
      utl::error FLW 922 "No clk register within $near_box um of $sram_name"
    }
    set mean [mean_arrival $near]
    set own  [upper_nets $near]
    set best [choose_tap $taps $sram_name [expr {$mean - $sram_lead}] $buffer_delay $own {} \
      $tap_search $tolerance $max_fanout]
    if {![llength $best]} {
      utl::error FLW 923 "No ungated clk tree net within $tap_search um of $sram_name"
    }
    set suffix    [string map {. _} $sram_name]
    set master    [[ord::get_db] findMaster [[[lindex $best 3] getMaster] getName]]
    set buffer    [odb::dbInst_create $block $master "clkbuf_early_$suffix"]
    set early_net [odb::dbNet_create $block "clknet_early_$suffix"]
    $early_net setSigType CLOCK
    [$buffer findITerm X] connect $early_net
    $clock_pin connect $early_net
    move_tap $buffer $best
    dict set early $sram_name [dict create buffer $buffer near $near own $own \
      tried [list [lindex $best 0]] tap $best kept $best kept_error 1e9]
    utl::info FLW 924 [format "%s: %d registers at %.3f ns mean, tap %s at %.3f ns" \
      $sram_name [llength $near] $mean [[lindex $best 0] getName] [lindex $best 2]]
    continue
  }

  set arrivals {}
  foreach pin $register_clocks {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[distance_um $inst $pin_x $pin_y] > $search} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 922 "No clk register within $search um of $sram_name"
  }
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $sram_lead - $buffer_delay}]

  set best ""
  set best_error 1e9
  foreach tap $taps {
    lassign $tap net driver arrival
    if {$arrival eq "" || [distance_um $driver $pin_x $pin_y] > $tap_search} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
  }
  if {$best eq ""} {
    utl::error FLW 923 "No ungated clk tree net within $tap_search um of $sram_name"
  }
  lassign $best tap_net tap_driver tap_arrival

  set suffix    [string map {. _} $sram_name]
  set master    [[ord::get_db] findMaster [[$tap_driver getMaster] getName]]
  set buffer    [odb::dbInst_create $block $master "clkbuf_early_$suffix"]
  set early_net [odb::dbNet_create $block "clknet_early_$suffix"]
  $early_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $early_net
  $clock_pin connect $early_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  utl::info FLW 924 [format "%s: %d registers at %.3f ns mean, tap %s at %.3f ns" \
    $sram_name [llength $arrivals] $mean [$tap_net getName] $tap_arrival]
}

# ----------------------------------------------------------------------------
# Lead correction
# ----------------------------------------------------------------------------

# The buffer's delay is measured with its own wire in place, and a tap that
# misses the lead is moved by the shortfall. The tap nearest to the lead is
# kept in the end.
if {$measured} {
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set moved 0
    foreach sram_name [dict keys $early] {
      set item    [dict get $early $sram_name]
      set buffer  [dict get $item buffer]
      set mean    [mean_arrival [dict get $item near]]
      set arrival [pin_arrival [get_pins $sram_name/A_CLK]]
      set lead    [expr {$mean - $arrival}]
      set error   [expr {abs($lead - $sram_lead)}]
      if {$error < [dict get $item kept_error]} {
        dict set item kept [dict get $item tap]
        dict set item kept_error $error
      }
      dict set early $sram_name $item
      if {$error <= $tolerance || $round == $rounds} {
        continue
      }
      set delay [expr {$arrival - [pin_arrival [get_pins [$buffer getName]/A]]}]
      set best  [choose_tap $taps $sram_name [expr {$mean - $sram_lead}] $delay [dict get $item own] \
        [dict get $item tried] $tap_search $tolerance $max_fanout]
      if {![llength $best]} {
        continue
      }
      move_tap $buffer $best
      dict lappend item tried [lindex $best 0]
      dict set item tap $best
      dict set early $sram_name $item
      incr moved
      utl::info FLW 928 [format "Round %d, %s: lead %.3f ns, tap moved to %s at %.3f ns" \
        [expr {$round + 1}] $sram_name $lead [[lindex $best 0] getName] [lindex $best 2]]
    }
    if {!$moved} {
      break
    }
  }

  dict for {sram_name item} $early {
    if {[dict get $item kept] ne [dict get $item tap]} {
      move_tap [dict get $item buffer] [dict get $item kept]
    }
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

foreach entry $::sram_clock_pins {
  set sram_name [lindex $entry 0]
  set arrival [pin_arrival [get_pins $sram_name/A_CLK]]
  if {$measured} {
    set lead [expr {[mean_arrival [dict get $early $sram_name near]] - $arrival}]
    utl::info FLW 925 [format "%s/A_CLK arrives at %.3f ns, lead %.3f ns" $sram_name $arrival $lead]
  } else {
    utl::info FLW 925 [format "%s/A_CLK arrives at %.3f ns" $sram_name $arrival]
  }
}
