# ----------------------------------------------------------------------------
# detail_place_post.tcl
# Setup repair on the legal placement
# ----------------------------------------------------------------------------

# The stock detailed placement step sources the platform's setRC.tcl after
# loading, which would undo the corner values of the estimates
source $::env(LAYER_PARASITICS_FILE)

# Hold waits for the clock tree, whose latencies it depends on
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
