# ----------------------------------------------------------------------------
# eco1_route.tcl
# Routing of the changed nets with every other net held
# ----------------------------------------------------------------------------

set scratch    $::env(ECO1_SCRATCH)
set routed_def $::env(ECO1_ROUTED_DEF)
set report_dir $::env(ECO1_REPORTS)
set flow_dir   $::env(RFIX_FLOW_DIR)
set threads    $::env(ECO1_THREADS)

# Every net but the changed ones is special in the scratch design, so the
# router sees their shapes as fixed and routes only the changed nets. The
# design is read from DEF into a new database, since the router crashed
# writing pin access points into a copy of the routed database.
foreach lef $::env(ECO1_LEFS) {
  read_lef $lef
}
read_def $scratch

set_routing_layers -signal Metal2-Metal5
source $flow_dir/global_route_pre.tcl
global_route -verbose

set_thread_count $threads
detailed_route -or_seed 1 -droute_end_iter 64 -output_drc $report_dir/eco1_route_drc.rpt -verbose 1

write_def $routed_def
puts "ECO1 ROUTED: $routed_def"
