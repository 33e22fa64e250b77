# ----------------------------------------------------------------------------
# eco_reroute.tcl
# Routing again of named nets on the ECO stage's database
# ----------------------------------------------------------------------------

# A level lists in RFIX_REROUTE_NETS the nets whose routed shapes break a
# rule of the kit's layout rules that the detailed router does not check,
# each with the run that showed it (see the level's .mk file). Their wires
# are destroyed and the nets routed again in the routed design, which keeps
# every other wire. A listed net that the design does not have stops the
# stage, since the list then belongs to another netlist.

set eco_dir  $::env(ECO_RESULTS)
set flow_dir $::env(RFIX_FLOW_DIR)
set names    $::env(RFIX_REROUTE_NETS)

read_db $eco_dir/6_1_fill.odb
set_routing_layers -signal Metal2-Metal5
source $flow_dir/global_route_pre.tcl

set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "net $name of RFIX_REROUTE_NETS is not in the design"
  }
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 942 "net $name of RFIX_REROUTE_NETS has no routed wire"
  }
  lappend nets $net
}

remove_fillers
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
  utl::info FLW 943 "wire of [$net getName] destroyed"
}
global_route -end_incremental

set route_args [list -or_seed 1 -droute_end_iter 64 \
  -output_drc $eco_dir/reroute_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 944 "net [$net getName] was not routed again"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_1_fill.odb
utl::info FLW 945 "[llength $nets] nets routed again"
