# ----------------------------------------------------------------------------
# views_abstract.tcl
# Abstract LEF and netlists of the final layout
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]

proc microns {box} {
  global scale
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $scale}] }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, antenna diodes and taps carry no logic
set physical {}
foreach name [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $name] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    puts "physical $name $type"
    lappend physical $name
  }
}

write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)
write_verilog -remove_cells $physical $::env(VIEWS_LOGIC_NETLIST)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# The keep-out is the block's only TopMetal2 obstruction
set top_layer [$tech findLayer TopMetal2]
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq [$top_layer getName]} {
    lappend keepout [microns [$obstruction getBBox]]
  }
}
if {[llength $keepout] != 1} { error "expected one keep-out obstruction on [$top_layer getName], found [llength $keepout]" }
set keepout [lindex $keepout 0]
set outline [microns [$block getDieArea]]
puts "outline $outline"
puts "keep-out $keepout"

# Layers below TopMetal2 belong to the block and are obstructed over the whole
# outline. The write_abstract_lef bloat also covers TopMetal2, which is left
# to the top, so only the keep-out is obstructed there and on every cut.
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] < [$top_layer getRoutingLevel]} {
    append obstructions "    LAYER [$layer getName] ;\n      RECT [join $outline] ;\n"
  } elseif {$type in {ROUTING CUT}} {
    append obstructions "    LAYER [$layer getName] ;\n      RECT [join $keepout] ;\n"
  }
}
append obstructions "  END\n"

set source [open $::env(VIEWS_RAW_LEF)]
set text [read $source]
close $source
if {![regsub {\n  OBS\n.*?\n  END\n(END rfix\n)} $text "\n$obstructions\\1" text]} {
  error "no obstruction section for rfix in $::env(VIEWS_RAW_LEF)"
}
set target [open $::env(VIEWS_LEF) w]
puts -nonewline $target $text
close $target
