# ----------------------------------------------------------------------------
# regfile_report.tcl
# Register file bounding box and read and write slack
# ----------------------------------------------------------------------------

set results  build/flow/results/ihp-sg13g2/rfix/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set database [expr {[info exists ::env(REGFILE_ODB)] ? $::env(REGFILE_ODB) : "$results/3_place.odb"}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
source $platform/setRC.tcl

# The routed database is timed on its extracted parasitics, a placed one on
# estimates
set ::clock_tree_built [expr {[info exists ::env(REGFILE_SPEF)]}]
read_sdc flow/rfix_func.sdc
if {[info exists ::env(REGFILE_SPEF)]} {
  read_spef $::env(REGFILE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Bounding box and endpoints
# ----------------------------------------------------------------------------

# The box covers the register file's registers, entries and operand
# registers, since repair buffers of the unit can stray along its nets
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set entries  {}
set operands {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[string match {u_regfile.g_entry*} $name]} {
    lappend entries [sta::find_pin "$name/D"]
  } elseif {[string match {u_regfile.read*_data*} $name]} {
    lappend operands [sta::find_pin "$name/D"]
  } else {
    continue
  }
  set box [$inst getBBox]
  if {![info exists x0]} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {[llength $entries] == 0 || [llength $operands] == 0} {
  puts "REGFILE FAIL: entry or operand registers not found"
  exit 1
}
puts [format "REGFILE registers %d entries, %d operand bits" [llength $entries] [llength $operands]]
puts [format "REGFILE box %.2f %.2f %.2f %.2f um, %.1f x %.1f um" \
  [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
  [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
  [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]

# ----------------------------------------------------------------------------
# Read and write slack
# ----------------------------------------------------------------------------

# Writes end at the entries, reads at the three operand registers
proc worst_slack_of {pins} {
  set path [find_timing_paths -to $pins -path_delay max]
  return [get_property $path slack]
}
set write_slack [worst_slack_of $entries]
set read_slack  [worst_slack_of $operands]
puts [format "REGFILE write slack %.3f ns" $write_slack]
puts [format "REGFILE read slack %.3f ns" $read_slack]
if {$write_slack < 0 || $read_slack < 0} {
  puts "REGFILE FAIL: negative read or write slack"
  exit 1
}
puts "REGFILE PASS"
