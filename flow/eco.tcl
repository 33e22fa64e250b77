# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO rounds on the routed database
# ----------------------------------------------------------------------------

set source_dir $::env(ECO_SOURCE)
set eco_dir    $::env(ECO_RESULTS)
set log_dir    $::env(ECO_LOGS)
set flow_dir   $::env(RFIX_FLOW_DIR)
set threads    [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
set rounds     [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]

# A round is kept when it gains at least this much worst setup slack,
# removes electrical misses, or gains this much hold slack while hold still
# misses. It is dropped when it brings a setup, hold or electrical miss to
# a design that had none.
set least_gain 0.005

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round extracts the current database in one session, then times and
# repairs it in another. A round's session first times its input and stops
# the loop when that input is no better than the best one before it.
if {![info exists ::env(ECO_ROUND)]} {
  proc session {log script args} {
    set command [list env {*}$args openroad -no_init -exit -threads $::threads $script]
    if {[catch {exec {*}$command > $log 2>@1}]} {
      utl::error FLW 932 "session failed, see $log"
    }
  }

  # ECO_RESUME=1 keeps the rounds whose databases exist
  set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
  file mkdir $eco_dir $log_dir
  if {!$resume} {
    file delete -force $eco_dir/best.txt
  }
  set database $source_dir/6_final.odb
  set stopped 0
  for {set round 1} {$round <= $rounds + 1 && !$stopped} {incr round} {
    if {$resume && [file exists $eco_dir/eco_$round.odb]} {
      set database $eco_dir/eco_$round.odb
      continue
    }
    set spef $eco_dir/eco_$round.spef
    set start [clock seconds]
    session $log_dir/5_4_eco_${round}_extract.log $flow_dir/eco_extract.tcl \
      EXTRACT_ODB=$database EXTRACT_SPEF=$spef
    session $log_dir/5_4_eco_$round.log [info script] \
      ECO_ROUND=$round ECO_INPUT=$database ECO_SPEF=$spef ECO_LAST=[expr {$round > $rounds}]
    set log [open $log_dir/5_4_eco_$round.log]
    set text [read $log]
    close $log
    foreach line [split $text \n] {
      if {[regexp {FLW-093[3-9]} $line]} {
        puts $line
      }
    }
    set stopped [regexp {ECO STOP} $text]
    puts [format "ECO round %d took %d s" $round [expr {[clock seconds] - $start}]]
    set database $eco_dir/eco_$round.odb
  }

  set best [open $eco_dir/best.txt]
  lassign [gets $best] database setup hold tns electrical
  close $best
  puts [format "ECO result %s: setup %.3f ns, hold %.3f ns, TNS %.3f ns, %d slew and capacitance misses" \
    $database $setup $hold $tns $electrical]

  file copy -force $database $eco_dir/6_1_fill.odb
  file copy -force $source_dir/6_final.sdc $eco_dir/6_1_fill.sdc
  file copy -force $source_dir/6_final.sdc $eco_dir/6_final.sdc
  exit
}

set round    $::env(ECO_ROUND)
set database $::env(ECO_INPUT)
set spef     [file rootname $::env(ECO_SPEF)]

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}

read_db $database
source $flow_dir/rc_corners.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5
source $flow_dir/global_route_pre.tcl

proc read_corners {} {
  global spef
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
}

# The port budgets count from the mean clock arrival, which needs the clock
# nets' parasitics, and the port loads are timed only once they are read again
read_corners
set ::env(RFIX_FLOW_DIR) $flow_dir
set ::clock_tree_built 1
source $flow_dir/rfix_flow.sdc
set_propagated_clock [all_clocks]
read_corners

# Nets that repair changes are timed on placement estimates with the
# correlated wire parasitics, and every other net keeps its extracted ones.
# Estimates from global routing stop repair here (RSZ-0074, a route that
# reaches one of a net's two pins), and without an estimate every
# repaired net was timed with no wire at all (EST-0027 in route-4's ECO).
est::set_parasitics_src placement

# The timer's count of capacitance misses read 0 where its worst slack
# showed a pin 0.7 fF over the limit (route-7's ECO, round 2), so a negative
# worst slack counts as one miss at least
proc figures {} {
  set electrical 0
  foreach kind {slew capacitance} {
    set count [sta::max_${kind}_violation_count]
    if {$count == 0 && [sta::max_${kind}_check_slack] < 0} {
      set count 1
    }
    incr electrical $count
  }
  list [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] $electrical
}

# ----------------------------------------------------------------------------
# Timing of the input
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Path and pin reports for flow/triage.py, in sign-off's units
set_cmd_units -capacitance fF
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $eco_dir/eco_${round}_setup.rpt
report_check_types -max_slew -violators -no_line_splits -digits 6 > $eco_dir/eco_${round}_max_slew.rpt
report_check_types -max_capacitance -violators -no_line_splits -digits 6 > $eco_dir/eco_${round}_max_capacitance.rpt
set_cmd_units -capacitance pF

lassign [figures] setup hold tns electrical
utl::info FLW 933 [format "ECO round %d input: setup %.3f ns, hold %.3f ns, TNS %.3f ns, %d slew and capacitance misses" \
  $round $setup $hold $tns $electrical]

set best_file $::env(ECO_RESULTS)/best.txt
if {[file exists $best_file]} {
  set best [open $best_file]
  lassign [gets $best] best_database best_setup best_hold best_tns best_electrical
  close $best
  set gained [expr {$setup >= $best_setup + $least_gain || $electrical < $best_electrical ||
    $best_hold < 0 && $hold >= $best_hold + $least_gain}]
  set broken [expr {$setup < 0 && $best_setup >= 0 || $hold < 0 && $best_hold >= 0 ||
    $electrical > 0 && $best_electrical == 0}]
  if {$best_database ne $database && (!$gained || $broken)} {
    set verdict [expr {$gained ? "brought a new miss" : "gained nothing"}]
    utl::info FLW 934 "ECO round [expr {$round - 1}] $verdict, $best_database is kept"
    puts "ECO STOP"
    exit
  }
}
set best [open $best_file w]
puts $best [list $database $setup $hold $tns $electrical]
close $best
if {$::env(ECO_LAST)} {
  utl::info FLW 935 "ECO rounds done, $database is kept"
  puts "ECO STOP"
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

remove_fillers

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

global_route -start_incremental

# Margins are small, because the parasitics are sign-off's for every net
# that repair leaves alone
repair_design -slew_margin 5 -cap_margin 5

# repair_design leaves macro input pins over their slew limit (A_DIN[17] of
# tile SRAMs b0 and b1 in route-7's ECO), so the driver of each such pin is
# sized up to the next drive of its cell
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
set sized {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins -quiet $pin_name]]
  if {$iterm in {NULL {}} || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set inst [$driver instance]
    set cell [[$inst liberty_cell] name]
    if {[lsearch $sized [get_full_name $inst]] >= 0 || ![regexp {^(.*_)(\d+)$} $cell -> family drive]} {
      continue
    }
    foreach stronger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
      if {[llength [get_lib_cells -quiet */$family$stronger]]} {
        replace_cell [get_full_name $inst] $family$stronger
        lappend sized [get_full_name $inst]
        utl::info FLW 938 "[get_full_name $inst] sized from $cell to $family$stronger for $pin_name"
        break
      }
    }
  }
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.02

# Only new and resized cells are legalised. Every other placed cell is
# locked, so that its routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 936 "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 937 "ECO round $round: $changed nets to route again"

# A round with no net to route only moves neighbours and costs a full
# detailed route (round 2 of rfix16-eco-5, 0 nets in 760 s)
if {$changed == 0} {
  utl::info FLW 939 "ECO round $round changed nothing, $database is kept"
  puts "ECO STOP"
  exit
}

global_route -end_incremental

set route_args [list -or_seed 1 -droute_end_iter 64 \
  -output_drc $eco_dir/eco_${round}_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

# ----------------------------------------------------------------------------
# Fill and output
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/eco_$round.odb
