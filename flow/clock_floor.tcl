# ----------------------------------------------------------------------------
# clock_floor.tcl
# Early clk registers moved behind one more buffer
# ----------------------------------------------------------------------------

# The tree builder leaves two kinds of register a buffer level early: single
# registers hung on a trunk net beside its child buffers, and the leaves of
# gated branches that it balanced short (the detector's). Every net that
# reaches a register earlier than the latest register less the skew target
# gets one tree buffer in front of its registers. The buffer adds 0.10 to
# 0.18 ns, which keeps the moved registers below the latest one. It runs
# ahead of the SRAM taps, so that their leads count from the moved registers.
set skew_target   [expr {$::env(RFIX_SKEW_TARGET)}]
set block         [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

set arrivals {}
set register_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
  dict set register_pins [$iterm getNet] $iterm [lindex $arrivals end]
}
set latest [tcl::mathfunc::max {*}$arrivals]
set floor  [expr {$latest - $skew_target}]

# ----------------------------------------------------------------------------
# One buffer for each early net
# ----------------------------------------------------------------------------

set moved 0
set index 0
dict for {net pins} $register_pins {
  if {[tcl::mathfunc::min {*}[dict values $pins]] >= $floor} {
    continue
  }
  set registers [dict keys $pins]

  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_floor_$index"]
  set output [odb::dbNet_create $block "clknet_floor_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr moved [llength $registers]
  incr index
}
utl::info FLW 930 [format "Clock floor %.3f ns: %d registers on %d nets moved behind a buffer" $floor $moved $index]

global_connect
detailed_placement
estimate_parasitics -placement
