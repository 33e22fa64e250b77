# ----------------------------------------------------------------------------
# post_cts.tcl
# Early SRAM clocks, constraints against the tree, timing repair
# ----------------------------------------------------------------------------

# Tree as built, for restarts of the steps below
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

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
