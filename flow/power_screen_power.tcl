# ----------------------------------------------------------------------------
# power_screen_power.tcl
# Typical-corner power of a stage database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] power_screen_names.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set database $::env(POWER_SCREEN_ODB)
set saif     $::env(POWER_SCREEN_SAIF)
set scope    $::env(POWER_SCREEN_SCOPE)
set out      $::env(POWER_SCREEN_OUT)

proc fail {message} {
  puts "POWER SCREEN FAIL: $message"
  exit 1
}

proc original_name {name} {
  return [expr {[dict exists $::original $name] ? [dict get $::original $name] : $name}]
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

foreach library [list $::env(POWER_SCREEN_CELL_LIB) {*}$::env(POWER_SCREEN_SRAM_LIBS)] {
  read_liberty $library
}

read_db $database
set block [ord::get_db_block]
set original [plain_names $block]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# OpenSTA gives every pin of a free-running clock network the clock's own
# activity, over the SAIF's and over set_power_activity, and takes the SAIF's
# only below a clock gate. The SAIF is therefore read before the clocks
# exist, so that its cover of the clock pins can be counted.
read_saif -scope $scope $saif

set physical {}
foreach inst [$block getInsts] {
  if {[physical_only [$inst getMaster]]} {
    dict set physical [$inst getName] 1
  }
}
set logic_pins {}
set from_saif {}
foreach inst [get_cells *] {
  if {[dict exists $physical [get_full_name $inst]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {power ground}} {
      continue
    }
    lappend logic_pins $pin
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "saif"} {
      dict set from_saif $pin $density
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree exists at every stage that is screened, so the functional SDC
# counts its port budgets from the propagated clocks, as after the flow's tree
set ::clock_tree_built 1
read_sdc $flow_dir/rfix_func.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The estimates take the layer values of rc_corners.tcl without its corner
# scale, because sign-off's nominal extraction is its typical corner. The
# file is read in a child interpreter so that its corners are not set here.
set values [interp create]
$values eval {proc set_layer_rc args {}; proc set_wire_rc args {}}
$values eval [list source $flow_dir/rc_corners.tcl]
foreach {layer resistance capacitance} [$values eval {set rc_layers}] {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} [$values eval {set rc_vias}] {
  set_layer_rc -via $via -resistance $resistance
}
foreach {kind resistance capacitance} [$values eval {set rc_wires}] {
  set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
}
interp delete $values

# Clock wire of the level's tree stage, as pre_cts.tcl sets it
if {[info exists ::env(RFIX_CLOCK_WIRE)]} {
  lassign $::env(RFIX_CLOCK_WIRE) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity cover
# ----------------------------------------------------------------------------

# Every signal pin of a logic cell counts. Where the clock's own activity
# stands in for the SAIF's, the two should agree within 1%. The SRAM outputs
# (A_DOUT) take no activity in OpenSTA, from the SAIF or from
# set_power_activity, so they and their loads stay uncovered, 320 pins at
# rfix, and the macros show no switching power.
set pins [llength $logic_pins]
set annotated [dict size $from_saif]
set clock_pins 0
set clock_annotated 0
set clock_own 0
set clock_differ 0
set missing {}
foreach pin $logic_pins {
  set covered [dict exists $from_saif $pin]
  if {[sta::is_clock $pin]} {
    incr clock_pins
    incr clock_annotated $covered
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "clock"} {
      incr clock_own
      if {$covered && abs([dict get $from_saif $pin] - $density) > 0.01 * $density} {
        incr clock_differ
      }
    }
  }
  if {!$covered && [llength $missing] < 10} {
    set inst [get_cells -of_objects $pin]
    lappend missing [original_name [get_full_name $inst]]/[get_property $pin lib_pin_name]
  }
}
if {$pins == 0 || $clock_pins == 0} {
  fail "$pins signal pins and $clock_pins clock pins found in $database"
}
set coverage [expr {100.0 * $annotated / $pins}]
set clock_coverage [expr {100.0 * $clock_annotated / $clock_pins}]
puts [format "POWER SCREEN ACTIVITY %d of %d pins (%.2f%%), %d of %d clock pins (%.2f%%)" \
  $annotated $pins $coverage $clock_annotated $clock_pins $clock_coverage]
puts "$clock_own clock pins take the clock's own activity, $clock_differ of them 1% or more off the SAIF's"
set summary [open $out/activity.tsv w]
puts $summary "pins\tannotated\tclock_pins\tclock_annotated\tclock_own\tclock_differ"
puts $summary "$pins\t$annotated\t$clock_pins\t$clock_annotated\t$clock_own\t$clock_differ"
close $summary
if {[llength $missing]} {
  puts "pins without activity, such as: [join $missing { }]"
}
if {$coverage < 95.0 || $clock_coverage < 95.0} {
  fail [format "activity covers %.2f%% of the pins and %.2f%% of the clock pins, under 95%%" $coverage $clock_coverage]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power

# design_power lists total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total
set scene [sta::cmd_scene]
set figures [sta::design_power $scene]
if {[llength $figures] != 24} {
  fail "design_power gave [llength $figures] figures, not 24"
}
set groups [open $out/groups.tsv w]
puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {total sequential combinational clock macro pad} {
  puts $groups [join [list $group {*}[lrange $figures 0 3]] \t]
  set figures [lrange $figures 4 end]
}
close $groups

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [original_name [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

puts "POWER SCREEN POWER DONE"
