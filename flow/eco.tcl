# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database with extracted parasitics
# ----------------------------------------------------------------------------

# Repair before routing works on estimates, and routed nets came out with up
# to twice the estimated capacitance. The routed design is therefore timed
# on the flow's extracted parasitics, and the misses that remain are
# repaired here. Only the nets whose pins changed or moved are routed again.
# The result goes to a flow variant, whose final report and GDS the flow
# then writes as for the main run.
set source_dir $::env(ECO_SOURCE)
set eco_dir    $::env(ECO_RESULTS)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The extraction rules are nominal, and sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one. Setup is
# therefore repaired to 0.4 ns, about what that scaling cost in run route-4,
# and hold to 0.05 ns.
set setup_margin 0.4
set hold_margin  0.05

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $srams/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/lib/${macro}_fast_1p32V_m55C.lib
}

read_db $source_dir/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $source_dir/6_final.sdc
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5
source $::env(RFIX_FLOW_DIR)/global_route_pre.tcl

set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min
utl::info FLW 930 [format "ECO start: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
  }
  return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 931 "ECO nets to route again: $changed"

global_route -end_incremental
file mkdir $eco_dir
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1
}
check_antennas

# ----------------------------------------------------------------------------
# Fill and hand-off to the final report
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $eco_dir/6_final.sdc
