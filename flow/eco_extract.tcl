# ----------------------------------------------------------------------------
# eco_extract.tcl
# Routed parasitics as sign-off extracts them
# ----------------------------------------------------------------------------

# Runs in a session of its own, because extraction in a session that goes on
# to detailed routing corrupted wires (DRT-1010) and drops the router's
# patches from the database.
set odb_file  $::env(EXTRACT_ODB)
set spef_file $::env(EXTRACT_SPEF)
set tech_lef  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

read_db $odb_file

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# The database carries the platform's setRC.tcl values, a tenth of the
# technology LEF's, so each cut layer gets its LEF resistance again
set tech     [ord::get_db_tech]
set layer    ""
set cut      0
set restored 0
set source   [open $tech_lef]
while {[gets $source line] >= 0} {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts [format "EXTRACT cut %-8s %6.2f ohm" $layer $ohms]
    incr restored
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
    set layer ""
    set cut 0
  }
}
close $source
if {$restored < 5} {
  utl::error FLW 940 "only $restored cut resistances found in $tech_lef"
}

# ----------------------------------------------------------------------------
# Extraction and corner copies
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file

# Sign-off times the slow corner at 1.12 times the nominal capacitance and the
# fast corner at 0.88 times, by the unit line of one extraction
set source [open $spef_file]
set text   [read $source]
close $source
foreach {corner unit} {slow 1.12 fast 0.88} {
  set copy [file rootname $spef_file]_$corner.spef
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled] != 1} {
    utl::error FLW 941 "$spef_file has no line *C_UNIT 1 PF"
  }
  set target [open $copy w]
  puts -nonewline $target $scaled
  close $target
  puts "EXTRACT $corner $copy"
}
puts "EXTRACT DONE"
