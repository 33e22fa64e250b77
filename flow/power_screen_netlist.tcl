# ----------------------------------------------------------------------------
# power_screen_netlist.tcl
# Simulation netlist of a stage database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] power_screen_names.tcl]

set database $::env(POWER_SCREEN_ODB)
set netlist  $::env(POWER_SCREEN_NETLIST)

read_db $database
set block [ord::get_db_block]

set renamed [dict size [plain_names $block]]

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[physical_only $master]} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $netlist

puts "POWER SCREEN NETLIST [llength [$block getInsts]] instances, $renamed renamed,\
  physical cells left out: [join $physical { }]"
