# ----------------------------------------------------------------------------
# post_cts.tcl
# Constraints against the built tree, then timing repair
# ----------------------------------------------------------------------------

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
