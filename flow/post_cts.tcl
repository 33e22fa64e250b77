# ----------------------------------------------------------------------------
# post_cts.tcl
# Early SRAM clocks, timing repair, clock arrival report
# ----------------------------------------------------------------------------

# Tree as built, for restarts of the steps below
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Clock nets over the fanout limit split, where the level asks for it
if {[info exists ::env(RFIX_CLOCK_FANOUT)]} {
  source $::env(RFIX_FLOW_DIR)/clock_fanout.tcl
}

# Early registers behind one more buffer, where the level sets a skew target.
# This comes before the SRAM taps, so that each lead counts from the final
# register arrivals.
if {[info exists ::env(RFIX_SKEW_TARGET)]} {
  source $::env(RFIX_FLOW_DIR)/clock_floor.tcl
}

source $::env(RFIX_FLOW_DIR)/sram_clock.tcl

# Port budgets count from the mean clock arrival at the registers once the
# tree exists, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(RFIX_FLOW_DIR)/rfix_flow.sdc

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Clock arrival spread by unit
# ----------------------------------------------------------------------------

# Register clock-pin arrivals rather than report_clock_skew, which pairs a
# gate's clock pin with a register and reads over 1.5 ns here
set arrivals_by_unit {}
foreach pin [all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [[$iterm getInst] getName] .] 0]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals_by_unit $unit $arrival
  dict lappend arrivals_by_unit all $arrival
}
puts [format "%-18s %5s %6s %6s %6s %6s %6s %6s" unit sinks min p1 p50 p99 max spread]
foreach unit [lsort [dict keys $arrivals_by_unit]] {
  set values [lsort -real [dict get $arrivals_by_unit $unit]]
  set last [expr {[llength $values] - 1}]
  puts [format "%-18s %5d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f" $unit [llength $values] \
    [lindex $values 0] [lindex $values [expr {round(0.01 * $last)}]] [lindex $values [expr {round(0.5 * $last)}]] \
    [lindex $values [expr {round(0.99 * $last)}]] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
