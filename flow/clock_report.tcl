# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock latency, skew and slew at every corner
# ----------------------------------------------------------------------------

set results  build/flow/results/ihp-sg13g2/rfix/base
set output   [expr {[info exists ::env(CLOCK_OUTPUT)] ? $::env(CLOCK_OUTPUT) : "build/own_checks"}]
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$results/6_final.spef"}]
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE)}]

set corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  fast  {fast_1p32V_m40C  fast_1p32V_m55C}
  typ   {typ_1p20V_25C    typ_1p20V_25C}
}
set modes {func shift}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each corner and mode gets a session of its own, because latencies mix
# between corners of one session and the port budgets of one mode's
# constraints cannot be replaced in place
if {![info exists ::env(CLOCK_CORNER)]} {
  set rows     {}
  set failures {}

  proc collect {channel corner mode log} {
    global rows failures
    if {[catch {close $channel}]} {
      lappend failures "$corner $mode: session exited with an error, see $log"
    }
    set done 0
    set source [open $log]
    foreach line [split [read $source] \n] {
      if {[regexp {^CLOCK ROW (.*)$} $line -> row]} {
        lappend rows $row
      } elseif {[regexp {^CLOCK FAIL (.*)$} $line -> message]} {
        lappend failures "$corner $mode: $message"
      } elseif {$line eq "CLOCK DONE"} {
        set done 1
      }
    }
    close $source
    if {!$done} {
      lappend failures "$corner $mode: session ended early, see $log"
    }
  }

  if {![file exists $database]} {
    lappend failures "no database $database"
  }
  if {!$estimate && ![file exists $spef]} {
    lappend failures "no parasitics $spef (CLOCK_ESTIMATE=1 estimates them from placement)"
  }

  file mkdir $output
  set running {}
  if {![llength $failures]} {
    foreach corner [dict keys $corners] {
      foreach mode $modes {
        if {[llength $running] == 12} {
          collect {*}[lrange $running 0 3]
          set running [lrange $running 4 end]
        }
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_MODE) $mode
        set log $output/clock_report_${corner}_$mode.log
        set command "exec timeout 3600 openroad -exit -no_init -threads 1 [info script] > $log 2>&1"
        lappend running [open |[list sh -c $command] r] $corner $mode $log
      }
    }
  }
  foreach {channel corner mode log} $running {
    collect $channel $corner $mode $log
  }

  set header [format "%-6s %-5s  %5s %6s %6s %6s %6s %6s %6s %6s  %5s %6s %6s %6s %6s %6s  %5s %s" \
    corner mode clk min mean max skew sram lead slew ring min mean max skew slew over result]
  set table [open $output/clock_report.txt w]
  puts $table "Late clock arrival, skew and SRAM lead in ns, worst clock-tree pin slew in ps, pins over their Liberty limit"
  puts $table $header
  puts $header
  foreach row $rows {
    puts $table $row
    puts $row
  }
  close $table
  set sessions [expr {[dict size $corners] * [llength $modes]}]
  if {[llength $rows] != $sessions} {
    lappend failures "[llength $rows] summary rows for $sessions sessions"
  }

  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "CLOCK REPORT [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
lassign [dict get $corners $corner] cell_lib sram_lib

read_db $database
set block [ord::get_db_block]

set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_lib.lib]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend libraries $kit/sg13g2_sram/lib/[$master getName]_$sram_lib.lib
    }
  }
}
foreach library $libraries {
  read_liberty $library
}

# Liberty max_transition by cell and pin, else the library default
proc read_limits {path} {
  global limits
  set source [open $path]
  set cell ""
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)} $line -> unit] && $unit ne "1ns"} {
      error "$path counts time in $unit"
    } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} {
      set pin ""
      dict set limits $cell/* $default
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $source
}
set limits {}
foreach library $libraries {
  read_limits $library
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc annotate {} {
  global estimate spef
  if {$estimate} {
    estimate_parasitics -placement
  } else {
    read_spef [expr {$::env(CLOCK_CORNER) eq "typ" ? $spef : "[file rootname $spef]_$::env(CLOCK_CORNER).spef"}]
  }
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
annotate
set ::clock_tree_built 1
read_sdc flow/rfix_$mode.sdc

# Port loads set by the constraints are timed only once the parasitics are
# read again
annotate

# ----------------------------------------------------------------------------
# Sinks and insertion delay
# ----------------------------------------------------------------------------

set failed 0
proc fail {message} {
  incr ::failed
  puts "CLOCK FAIL $message"
}

proc stats {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [lindex $clocks 0]
  set latency [expr {[get_property $pin arrival_max_rise] - [$clock time rise]}]
  if {abs($latency) > 1e3} {
    fail "$name has no clock arrival"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set kind [expr {[[[$iterm getMTerm] getMaster] isBlock] ? "sram" : "register"}]
  dict lappend sinks [get_name $clock] [list $kind $name $latency [$box xCenter] [$box yCenter]]
}

# ----------------------------------------------------------------------------
# Slew at every tree pin
# ----------------------------------------------------------------------------

set slews  {}
set over   0
set buffers {}
set sink_pins {}
dict for {clock entries} $sinks {
  foreach entry $entries {
    dict set sink_pins [lindex $entry 1] [lindex $entry 0]
  }
}
foreach net [sta::find_all_clk_nets] {
  set clock ""
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    set clocks [get_property $pin clocks]
    if {$clock eq "" && [llength $clocks]} {
      set clock [get_name [lindex $clocks 0]]
    }
  }
  if {$clock eq ""} {
    fail "clock net [$net getName] is reached by no clock"
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    set name [get_full_name $pin]
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
      fail "$name has no Liberty cell"
      continue
    }
    if {[$pin is_driver] && ([$cell is_buffer] || [$cell is_inverter])} {
      dict incr buffers $clock
    }
    set kind [expr {[dict exists $sink_pins $name] ? [dict get $sink_pins $name] : "tree"}]
    set slew [get_property $pin slew_max]
    set key [$cell name]/[[$pin liberty_port] name]
    set limit [dict get $limits [expr {[dict exists $limits $key] ? $key : "[$cell name]/*"}]]
    if {![dict exists $slews $clock,$kind] || $slew > [lindex [dict get $slews $clock,$kind] 0]} {
      dict set slews $clock,$kind [list $slew $name]
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 5} {
        fail [format "%s slew %.3f ns over the Liberty limit %.3f ns" $name $slew $limit]
      }
    }
  }
}
if {$over > 5} {
  fail "[expr {$over - 5}] more clock pins over their Liberty slew limit"
}

# ----------------------------------------------------------------------------
# Figures by clock
# ----------------------------------------------------------------------------

# Each SRAM clock is compared with the mean of the registers within 100 um
# of its pin, which the plan sets about 0.5 ns later
set near_distance [expr {100 * [$block getDbUnitsPerMicron]}]
set row [format "%-6s %-5s" $corner $mode]
foreach clock {clk ring_clk} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    append row [format "  %5s %6s %6s %6s %6s" - - - - -]
    if {$clock eq "clk"} {
      append row [format " %6s %6s %6s" - - -]
    } else {
      append row [format " %6s" -]
    }
    continue
  }
  set registers {}
  set srams {}
  foreach entry [dict get $sinks $clock] {
    lassign $entry kind name latency
    if {$kind eq "register"} {
      lappend registers $latency
    } else {
      lappend srams $entry
    }
  }
  lassign [stats $registers] low mean high

  set propagated [[sta::find_clock $clock] is_propagated]
  set tree_cells [expr {[dict exists $buffers $clock] ? [dict get $buffers $clock] : 0}]
  if {!$propagated || $tree_cells == 0} {
    fail "$clock has no built tree ($tree_cells buffers, propagated $propagated)"
  }
  puts [format "%s sinks %d registers, %d SRAMs, %d tree buffers" $clock [llength $registers] [llength $srams] $tree_cells]
  puts [format "%s register latency %.3f %.3f %.3f ns, skew %.3f ns" $clock $low $mean $high [expr {$high - $low}]]

  set sram_latencies {}
  set leads {}
  foreach sram $srams {
    lassign $sram kind name latency x y
    set near {}
    foreach entry [dict get $sinks $clock] {
      lassign $entry other_kind other_name other_latency other_x other_y
      if {$other_kind eq "register" && abs($other_x - $x) <= $near_distance && abs($other_y - $y) <= $near_distance} {
        lappend near $other_latency
      }
    }
    lappend sram_latencies $latency
    if {![llength $near]} {
      fail "$name has no register within 100 um"
      continue
    }
    set lead [expr {[lindex [stats $near] 1] - $latency}]
    lappend leads $lead
    puts [format "%s %s latency %.3f ns, %d registers near at %.3f ns, lead %.3f ns" \
      $clock $name $latency [llength $near] [lindex [stats $near] 1] $lead]
  }

  if {![dict exists $slews $clock,tree]} {
    fail "$clock has no slew at any tree pin"
  }
  if {[llength $sram_latencies]} {
    puts [format "%s SRAM latency %.3f %.3f %.3f ns" $clock {*}[stats $sram_latencies]]
  }

  set worst 0.0
  foreach kind {tree register sram} {
    if {[dict exists $slews $clock,$kind]} {
      lassign [dict get $slews $clock,$kind] slew name
      set worst [expr {max($worst, $slew)}]
      puts [format "%s worst %s pin slew %.1f ps at %s" $clock $kind [expr {$slew * 1000}] $name]
    }
  }

  append row [format "  %5d %6.3f %6.3f %6.3f %6.3f" [llength $registers] $low $mean $high [expr {$high - $low}]]
  if {$clock eq "clk"} {
    if {[llength $sram_latencies] != 5 || [llength $leads] != 5} {
      fail "$clock reaches [llength $sram_latencies] SRAMs, expected 5"
    }
    if {[llength $leads]} {
      append row [format " %6.3f %6.3f" [lindex [stats $sram_latencies] 1] [tcl::mathfunc::min {*}$leads]]
    } else {
      append row [format " %6s %6s" - -]
    }
  }
  append row [format " %6.0f" [expr {$worst * 1000}]]
}
append row [format "  %5d %s" $over [expr {$failed ? "FAIL" : "pass"}]]
puts "CLOCK ROW $row"
puts "CLOCK DONE"
