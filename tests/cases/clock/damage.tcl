# ----------------------------------------------------------------------------
# damage.tcl
# Damaged clock tree that clock_report.tcl must reject
# ----------------------------------------------------------------------------

# The clock pin of SRAM b1 moves to the clk tree buffer farthest from it,
# which is cut down to sg13g2_buf_1, so the SRAM sees a slow edge across the
# die
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/results/ihp-sg13g2/rfix/base/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match *u_tile_sram_b1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set sram_pin [$inst findITerm A_CLK]
  }
}
set sram_box [$sram_pin getBBox]

# clk tree buffers, found from the port through buffers alone
set nets [list [[$block findBTerm clk] getNet]]
set farthest ""
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$sram_box xCenter]) + abs($y - [$sram_box yCenter])}]
    if {$farthest eq "" || $distance > $longest} {
      set farthest $inst
      set longest $distance
    }
  }
}
puts "damage: [$sram_pin getName] to [$farthest getName], [expr {$longest / 1000.0}] um away"

$sram_pin disconnect
$sram_pin connect [[$farthest getFirstOutput] getNet]
$farthest swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

set cases [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/own_checks"}]/cases
file mkdir $cases
write_db $cases/clock_damaged.odb
