# ----------------------------------------------------------------------------
# rfix_flow.sdc
# Implementation flow constraints, functional with scan free
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 50.0  [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in the functional mode. The flow leaves scan_en free, so that
# the shift paths and the enable tree get hold repair.
set_case_analysis 0 [get_ports scan_mode]

# ORFS reads a copy of this file from its results folder
source [file join $::env(RFIX_FLOW_DIR) rfix_common.sdc]

# Repair reads Liberty's and the design's slew limits but no clock's, so the
# flow gives the data limit to the whole design as well
if {[info exists ::env(RFIX_DATA_TRANSITION)]} {
  set_max_transition $::env(RFIX_DATA_TRANSITION) [current_design]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Timed with no outside delay at the functional period, so that the chain
# heads keep their hold checks
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ring_scan_input  [get_ports {scan_in[7]}]

set_input_delay {*}$core_outside -max 0.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$ring_outside -max 0.0 $ring_scan_input
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_input

# scan_en is timed against both clocks as in the shift mode, but with no
# outside delay and at the functional period. That is tighter than its shift
# budget, so an enable tree that meets it needs no exception and meets the
# shift mode too.
set scan_enable [get_ports scan_en]

set_input_delay {*}$core_outside -max 0.0            $scan_enable
set_input_delay {*}$core_outside -min 0.0            $scan_enable
set_input_delay {*}$ring_outside -max 0.0 -add_delay $scan_enable
set_input_delay {*}$ring_outside -min 0.0 -add_delay $scan_enable
