# ----------------------------------------------------------------------------
# risk_paths.tcl
# Slack and placement of the known risks
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "RISK FAIL: $message"
  exit 1
}

foreach variable {RISK_ODB RISK_SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "$variable must name an existing file"
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RISK_ODB)

# Sign-off writes its SPEF with the divider '|', which the reader must be
# told, or no net of a name holding '/' is annotated
set header [open $::env(RISK_SPEF)]
set divider /
set scale ""
while {[gets $header line] >= 0 && $scale eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
  regexp {^\*C_UNIT\s+(.*)$} $line -> scale
}
close $header
if {$scale eq ""} {
  fail "no *C_UNIT line in $::env(RISK_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(RISK_SPEF)
sta::set_path_divider /
read_sdc flow/rfix_func.sdc
set_propagated_clock [all_clocks]
puts "RISK parasitics [file tail $::env(RISK_SPEF)], *C_UNIT $scale, mode func, corner slow_1p08V_125C"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------

# The full box is set by the farthest cell, so the box holding the middle
# 90% of the cells in each direction is given too
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    dict lappend xs $unit [expr {$x / double($dbu)}]
    dict lappend ys $unit [expr {$y / double($dbu)}]
  }
}
if {![info exists xs]} {
  fail "no placed cell of a unit"
}
proc share {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "RISK %-16s %6s  %-31s  %-31s  %s" unit cells "box (um)" "middle 90% (um)" "centre (um)"]
foreach unit [lsort [dict keys $xs]] {
  set x [dict get $xs $unit]
  set y [dict get $ys $unit]
  set centre_x [expr {[tcl::mathop::+ {*}$x] / [llength $x]}]
  set centre_y [expr {[tcl::mathop::+ {*}$y] / [llength $y]}]
  puts [format "RISK %-16s %6d  %6.0f %6.0f %6.0f %6.0f   %6.0f %6.0f %6.0f %6.0f   %6.0f %6.0f" $unit [llength $x] \
    [share $x 0] [share $y 0] [share $x 1] [share $y 1] \
    [share $x 0.05] [share $y 0.05] [share $x 0.95] [share $y 0.95] $centre_x $centre_y]
}

# ----------------------------------------------------------------------------
# Register file masters
# ----------------------------------------------------------------------------

# The register file may hold standard-cell flops, clock gates, multiplexers,
# logic, buffers and ties only. Latches, macros and cells of another library
# are refused by master name.
set classes {}
foreach inst [$block getInsts] {
  if {![string match u_regfile* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock] || ![string match sg13g2_* $cell] || [regexp {^sg13g2_(dl[hl]|sdl|einv|ebuf)} $cell]} {
    fail "[$inst getName] is $cell, neither a flop nor a multiplexer or gate"
  }
  if {[regexp {^sg13g2_s?df} $cell]} {
    dict incr classes flops
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![info exists flop_box]} {
      set flop_box $corners
    }
    lassign $flop_box x0 y0 x1 y1
    set flop_box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                       [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
    dict incr classes "clock gates"
  } elseif {[regexp {^sg13g2_mux} $cell]} {
    dict incr classes multiplexers
  } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
    dict incr classes "buffers and inverters"
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    dict incr classes ties
  } else {
    dict incr classes "multiplexer logic in and-or gates"
  }
}
if {![info exists flop_box]} {
  fail "no flop in u_regfile"
}
puts [format "RISK regfile flops box %.2f %.2f %.2f %.2f um, %.1f x %.1f um" {*}[lmap value $flop_box {expr {$value / double($dbu)}}] \
  [expr {([lindex $flop_box 2] - [lindex $flop_box 0]) / double($dbu)}] [expr {([lindex $flop_box 3] - [lindex $flop_box 1]) / double($dbu)}]]
puts "RISK regfile masters [join [lmap {class count} $classes {format {%d %s} $count $class}] {, }]"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc worst {label from to {delay max}} {
  set options [list -path_delay $delay]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set path [find_timing_paths {*}$options]
  if {$path eq ""} {
    fail "no timed path for $label"
  }
  puts [format "RISK %-34s %s %7.3f ns  %s to %s" $label $delay [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc pins {args} {
  set found {}
  foreach pattern $args {
    lappend found {*}[get_pins -quiet $pattern]
  }
  if {[llength $found] == 0} {
    fail "no pin matches $args"
  }
  return $found
}

# Register file, one cycle from address register to operand register
worst "regfile read R0 R1"        [pins u_regfile.read0_select_q*/CLK u_regfile.read1_select_q*/CLK] \
                                  [pins u_regfile.read0_data*/D u_regfile.read1_data*/D]
worst "regfile entry to operand"  [pins u_regfile.g_entry*value*/CLK] [pins u_regfile.read0_data*/D u_regfile.read1_data*/D]
worst "regfile drain R2"          [pins u_regfile.read2_select_q*/CLK] [pins u_regfile.read2_data*/D]
worst "regfile write"             "" [pins u_regfile.g_entry*value*/D]
worst "regfile write select"      [pins u_regfile.g_entry*select*/CLK] [pins u_regfile.g_entry*value*/D]
# Synthesis names the last result stage after the write ports
worst "regfile write data W0 W1"  [pins u_butterfly.result_*_q*/CLK u_butterfly.write*_data*/CLK] \
                                  [pins u_regfile.g_entry*value*/D]
worst "regfile write data W2"     [pins u_window*/CLK] [pins u_regfile.g_entry*value*/D]
worst "regfile entry clock gate"  "" [pins u_regfile.g_entry*u_gate*/GATE]

# FFT pipeline around the fixed latencies
worst "sequencer to read address" [pins u_fft_sequencer*/CLK] [pins u_regfile.read*_select_q*/D]
worst "operand to butterfly"      [pins u_regfile.read0_data*/CLK u_regfile.read1_data*/CLK] [pins u_butterfly*/D]
worst "butterfly internal"        [pins u_butterfly*/CLK] [pins u_butterfly*/D]
worst "write decode to selects"    "" [pins u_regfile.g_entry*select*/D u_regfile.g_entry*write_q*/D]
worst "window sample path"        "" [pins u_window*/D]

# SRAM reads, inputs and tile traffic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 5} {
  fail "[llength $macros] macros found, five expected"
}
foreach name [lsort $macros] {
  set owner [string range $name 0 [expr {[string last . $name] - 1}]]
  set macro_box [[$block findInst $name] getBBox]
  set farthest 0
  foreach inst [$block getInsts] {
    if {[string match "$owner.read_data*" [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      set dx [expr {max(0, max([$macro_box xMin] - $x, $x - [$macro_box xMax]))}]
      set dy [expr {max(0, max([$macro_box yMin] - $y, $y - [$macro_box yMax]))}]
      set farthest [expr {max($farthest, hypot($dx, $dy) / $dbu)}]
    }
  }
  puts [format "RISK %-34s read registers within %.1f um of the macro" $owner $farthest]
  worst "$owner read"  [pins $name/A_CLK] [pins $owner.read_data*/D]
  worst "$owner input" "" [pins $name/A_ADDR* $name/A_DIN* $name/A_WEN $name/A_REN $name/A_MEN]
  worst "$owner input" "" [pins $name/A_ADDR* $name/A_DIN* $name/A_WEN $name/A_REN $name/A_MEN] min
}
worst "power to tile SRAM"        [pins u_power*/CLK] [pins u_tile_buffer*/A_DIN* u_tile_buffer*/A_ADDR*]
worst "tile read data onward"     [pins u_tile_buffer.u_tile_sram_*.read_data*/CLK] ""
worst "record output"             "" [pins u_record_out*/D]

# Median networks by lane, one insertion step per cycle
set lanes {}
foreach pin [pins u_detector.g_lane*sorted*/D] {
  regexp {g_lane\[([0-9]+)\]} [get_full_name $pin] -> number
  dict set lanes $number {}
}
foreach number [lsort -integer [dict keys $lanes]] {
  set lane "u_detector.g_lane\[$number\]"
  worst "lane $number tile word to sorted" [pins u_tile_buffer.u_tile_sram_*.read_data*/CLK] [pins $lane.sorted*/D]
  worst "lane $number sorted to sorted"    [pins $lane.sorted*/CLK] [pins $lane.sorted*/D]
  worst "lane $number into sorted"         "" [pins $lane.sorted*/D]
  worst "lane $number threshold multiply"  [pins $lane.*/CLK u_detector.tile_k*/CLK u_detector.booth*/CLK] \
                                           [pins $lane.product*/D $lane.threshold*/D]
}
worst "flag compare"              "" [pins u_detector.flags*/D]
worst "accumulator"               "" [pins u_accumulator*/D]

# ----------------------------------------------------------------------------
# Worst endpoint by unit and by register
# ----------------------------------------------------------------------------

# One path to every endpoint of clk, scan data pins aside. Register names
# lose their indices and cell suffixes, so every bit of a register falls
# into one row.
set ends [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  fail "no endpoint of clk"
}
set by_unit     {}
set by_register {}
foreach end $ends {
  set pin   [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {[string match */SCD $pin]} {
    continue
  }
  if {![regexp {^(u_[a-z_]+)[./]} $pin -> unit]} {
    set unit top
  }
  set register [regsub -all {\\?\[[^\]]*\\?\]} [regsub {\$.*|/D$} $pin ""] ""]
  foreach {table key} [list by_unit $unit by_register $register] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list $slack 0 0]
    }
    lassign [dict get [set $table] $key] least count failing
    dict set $table $key [list [expr {min($least, $slack)}] [incr count] [expr {$failing + ($slack < 0)}]]
  }
}
puts "RISK [tcl::mathop::+ {*}[lmap {unit figures} $by_unit {lindex $figures 1}]] endpoints of clk, scan data pins aside"
foreach {unit figures} $by_unit {
  lassign $figures least count failing
  puts [format "RISK unit %-22s %5d endpoints, worst %7.3f ns, %d failing" $unit $count $least $failing]
}
foreach register [lsort [dict keys $by_register]] {
  if {[regexp {^u_(regfile|butterfly|detector|tile_buffer|fft_sequencer)} $register]} {
    lassign [dict get $by_register $register] least count failing
    puts [format "RISK register %-40s %5d bits, worst %7.3f ns, %d failing" $register $count $least $failing]
  }
}
# ----------------------------------------------------------------------------
# Register file paths in full
# ----------------------------------------------------------------------------

report_checks -path_delay max -from [pins u_regfile.read0_select_q*/CLK u_regfile.read1_select_q*/CLK] \
  -to [pins u_regfile.read0_data*/D u_regfile.read1_data*/D] -fields {capacitance fanout} -digits 3
report_checks -path_delay max -to [pins u_regfile.g_entry*value*/D] -fields {capacitance fanout} -digits 3
puts "RISK DONE"
