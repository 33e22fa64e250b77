# ----------------------------------------------------------------------------
# sram_clock.tcl
# Early SRAM clocks tapped from the built tree
# ----------------------------------------------------------------------------

# Each SRAM gets its own buffer beside its clock pin, fed from the ungated
# clk tree net whose arrival comes nearest to the mean arrival at the
# registers around the SRAM less the planned lead. Taps are sought twice as
# far as the registers, because near the keep-out the only tree nets within
# 300 um were leaf-level ones (a1 arrived 0.05 ns late in run route-4). The lead pays for the
# SRAMs' input hold and gives the read path its time, and the inputs' setup
# has several nanoseconds to spare.
set sram_lead    0.5
set buffer_delay 0.15
set search       300.0
set tap_search   600.0
set max_fanout   8
set block        [ord::get_db_block]
set units        [$block getDbUnitsPerMicron]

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
# One early buffer for each SRAM
# ----------------------------------------------------------------------------

foreach entry $::sram_clock_pins {
  lassign $entry sram_name clock_name
  set sram      [$block findInst $sram_name]
  set clock_pin [$sram findITerm A_CLK]
  set pin_box   [$clock_pin getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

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

global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

foreach entry $::sram_clock_pins {
  set sram_name [lindex $entry 0]
  utl::info FLW 925 [format "%s/A_CLK arrives at %.3f ns" $sram_name [pin_arrival [get_pins $sram_name/A_CLK]]]
}
