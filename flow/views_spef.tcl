# ----------------------------------------------------------------------------
# views_spef.tcl
# Parasitic extraction of the final layout
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# The flow's RC setting leaves a tenth of the LEF's resistance on every via
# layer of the database, so each cut layer takes the LEF's value again
set technology [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cuts {}
foreach line [split [read $technology] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set kind "" }
  if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} { set kind $type }
  if {$layer ne "" && $kind eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
close $technology

if {[dict size $cuts] != 7} { error "expected 7 cut layers with a resistance in $::env(VIEWS_TECH_LEF), found [dict keys $cuts]" }
dict for {layer ohms} $cuts {
  puts "cut $layer $ohms ohm"
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
