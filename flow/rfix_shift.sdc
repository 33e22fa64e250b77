# ----------------------------------------------------------------------------
# rfix_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode bypasses the reset synchronizers. scan_en is left free and
# timed below, so shift, capture and the enable tree are all checked.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rfix_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on ring_clk
set scan_budget       22.0
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_input   [get_ports {scan_in[7]}]
set ring_scan_output  [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0          $core_scan_outputs

set_input_delay  {*}$ring_outside -max $scan_budget $ring_scan_input
set_input_delay  {*}$ring_outside -min 0.0          $ring_scan_input
set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0          $ring_scan_output

# The enable reaches the chains of both domains, so it is timed against both
# shift clocks
set scan_enable [get_ports scan_en]

set_input_delay  {*}$core_outside -max $scan_budget            $scan_enable
set_input_delay  {*}$core_outside -min 0.0                     $scan_enable
set_input_delay  {*}$ring_outside -max $scan_budget -add_delay $scan_enable
set_input_delay  {*}$ring_outside -min 0.0          -add_delay $scan_enable
