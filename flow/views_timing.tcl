# ----------------------------------------------------------------------------
# views_timing.tcl
# Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock-to-output and hides hold at the top
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# A load set by the SDC is timed right only once the SPEF is read again
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min

# Constraints as read
if {[info exists ::env(VIEWS_WRITTEN_SDC)]} {
  write_sdc -no_timestamp $::env(VIEWS_WRITTEN_SDC)
}

if {![info exists ::env(VIEWS_LIBERTY)]} { exit }

# The top adds its own source latency, so none is counted into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name rfix $::env(VIEWS_LIBERTY)

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The model writes the supplies as signal inputs, so they are turned into
# pg_pin groups with a voltage map at the corner's supply
set source [open $::env(VIEWS_LIBERTY)]
set text [read $source]
close $source

if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "no nom_voltage in $::env(VIEWS_LIBERTY)"
}

set voltages ""
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  append voltages "  voltage_map ($name, [expr {$type eq {POWER} ? $voltage : 0.0}]);\n"
  set pg_type [expr {$type eq {POWER} ? {primary_power} : {primary_ground}}]
  set group "    pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }\n"
  if {![regsub "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}\n" $text $group text]} {
    error "no pin $name in $::env(VIEWS_LIBERTY)"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltages" text

set target [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $target $text
close $target
