# ----------------------------------------------------------------------------
# regfile_report.tcl
# Register file box, cells and read and write slack
# ----------------------------------------------------------------------------

set results  build/flow/results/ihp-sg13g2/rfix/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set database [expr {[info exists ::env(REGFILE_ODB)] ? $::env(REGFILE_ODB) : "$results/6_final.odb"}]
set spef     [expr {[info exists ::env(REGFILE_SPEF)] ? $::env(REGFILE_SPEF) : "build/signoff/rfix/parasitics/slow_1p08V_125C.spef"}]
set estimate [expr {[info exists ::env(REGFILE_ESTIMATE)] && $::env(REGFILE_ESTIMATE)}]

proc fail {message} {
  puts "REGFILE FAIL: $message"
  exit 1
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database

# ----------------------------------------------------------------------------
# Registers and bounding box
# ----------------------------------------------------------------------------

# Operand registers that feed the butterfly close the one-cycle read. The
# drain port (R2) feeds the power stage and is reported apart. Scan data
# pins (SCD) do not count as loads, since the chains cross units.
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set entries  {}
set selects  {}
set operands {}
set drains   {}
set cell_area 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![string match u_regfile* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {![info exists all_box]} {
    set all_box [list $x0 $y0 $x1 $y1]
  }
  set all_box [list [expr {min([lindex $all_box 0], $x0)}] [expr {min([lindex $all_box 1], $y0)}] \
                    [expr {max([lindex $all_box 2], $x1)}] [expr {max([lindex $all_box 3], $y1)}]]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {[string match {u_regfile.g_entry*} $name]} {
    if {[string match {*value*} $name]} {
      lappend entries $name
    }
  } elseif {[string match {u_regfile.read*_select*} $name]} {
    lappend selects $name
  } elseif {[string match {u_regfile.read*_data*} $name]} {
    set feeds_butterfly 0
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "SCD" && [string match u_butterfly* [[$load getInst] getName]]} {
        set feeds_butterfly 1
      }
    }
    if {$feeds_butterfly} {
      lappend operands $name
    } else {
      lappend drains $name
    }
  } else {
    continue
  }
  if {![info exists register_box]} {
    set register_box [list $x0 $y0 $x1 $y1]
  }
  set register_box [list [expr {min([lindex $register_box 0], $x0)}] [expr {min([lindex $register_box 1], $y0)}] \
                         [expr {max([lindex $register_box 2], $x1)}] [expr {max([lindex $register_box 3], $y1)}]]
}
if {[llength $entries] == 0 || [llength $operands] == 0} {
  puts "REGFILE FAIL: entry or operand registers not found"
  exit 1
}
if {[llength $selects] == 0} {
  fail "read select registers not found"
}

proc box_line {label box units} {
  lassign [lmap value $box {expr {$value / double($units)}}] x0 y0 x1 y1
  return [format "REGFILE %s box %.2f %.2f %.2f %.2f um, %.1f x %.1f um" $label $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts [format "REGFILE registers %d entry flops, %d read selects, %d operand and %d drain bits" \
  [llength $entries] [llength $selects] [llength $operands] [llength $drains]]
puts [box_line register $register_box $units]
puts [box_line "all cell" $all_box $units]
lassign $register_box x0 y0 x1 y1
puts [format "REGFILE cell area %.0f um2, %.3f of the register box" [expr {$cell_area / $units / $units}] \
  [expr {$cell_area / (double($x1 - $x0) * ($y1 - $y0))}]]

# ----------------------------------------------------------------------------
# Cells by master
# ----------------------------------------------------------------------------

# Only standard-cell flops, clock gates and logic may make up the register
# file. Latches (dlh, dll), macros and memories are refused by master name.
set classes {}
set refused {}
foreach inst [$block getInsts] {
  if {![string match u_regfile* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock] || ![string match sg13g2_* $cell] || [regexp {^sg13g2_dl[hl]} $cell]} {
    lappend refused "[$inst getName] ($cell)"
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    dict incr classes flops
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    dict incr classes "clock gates"
  } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
    dict incr classes "buffers and inverters"
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    dict incr classes "tie cells"
  } else {
    dict incr classes "multiplexer and gates"
  }
}
puts "REGFILE cells [join [lmap {class count} $classes {format {%d %s} $count $class}] {, }]"
if {[llength $refused] > 0} {
  fail "[llength $refused] cells are neither standard-cell flops nor logic, first [lindex $refused 0]"
}
puts "REGFILE masters of all [tcl::mathop::+ {*}[dict values $classes]] cells are sg13g2 standard cells, none a latch (sg13g2_dlh*, sg13g2_dll*), macro or memory"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Sign-off's slow corner SPEF carries its capacitance scale in *C_UNIT, and
# a SPEF at any other scale is refused. A placed database is timed on
# estimates with the wire capacitance scaled by the same factor.
set scale [expr {[info exists ::env(REGFILE_CAP_SCALE)] ? $::env(REGFILE_CAP_SCALE) : 1.12}]
source $platform/setRC.tcl
if {$estimate} {
  set rc [open $platform/setRC.tcl]
  set scaled 0
  foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      set_wire_rc $kind -resistance $r -capacitance [expr {$c * $scale}]
      incr scaled
    }
  }
  close $rc
  if {$scaled == 0} {
    fail "no layer capacitance found in $platform/setRC.tcl"
  }
  # Before the tree the clock port drives thousands of sinks, after it a few
  # buffers, whose latencies are then propagated
  set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 100}]
  puts [format "REGFILE parasitics estimated at placement, wire capacitance x %.2f, clocks %s" $scale \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
  read_sdc flow/rfix_func.sdc
  estimate_parasitics -placement
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
} else {
  if {![file exists $spef]} {
    fail "no SPEF $spef"
  }
  set header [open $spef]
  set units_line ""
  set divider /
  while {[gets $header line] >= 0 && $units_line eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[string match {\*C_UNIT*} $line]} {
      set units_line $line
    }
  }
  close $header
  if {![regexp {^\*C_UNIT\s+([0-9.]+)\s+PF} $units_line -> spef_scale] || abs($spef_scale - $scale) > 1e-6} {
    fail "$spef has '$units_line', not the slow corner's *C_UNIT $scale PF"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  puts "REGFILE parasitics [file tail $spef], $units_line"
  set ::clock_tree_built 1
  read_sdc flow/rfix_func.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Read and write slack
# ----------------------------------------------------------------------------

proc pins_of {names pin} {
  lmap name $names {sta::find_pin "$name/$pin"}
}
proc worst {label from to} {
  set path [find_timing_paths -from $from -to $to -path_delay max]
  if {$path eq ""} {
    fail "no timed path for the $label"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts [format "REGFILE %s slack %.3f ns, %s to %s" $label $slack $start $end]
  return $slack
}

# Reads start at the address (select) registers, writes end at the entries
set read_slack  [worst read [pins_of $selects CLK] [pins_of $operands D]]
set entry_slack [worst "entry to operand" [pins_of $entries CLK] [pins_of $operands D]]
set write_slack [worst write [all_registers -clock_pins] [pins_of $entries D]]
if {[llength $drains] > 0} {
  worst drain [pins_of $selects CLK] [pins_of $drains D]
}
if {$write_slack < 0 || $read_slack < 0 || $entry_slack < 0} {
  fail "negative read or write slack"
}
puts "REGFILE PASS"
