# ----------------------------------------------------------------------------
# rfix_func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 50.0  [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in the functional mode
set_case_analysis 0 [get_ports scan_mode]

# Shift enable off, so every flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rfix_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in carries no data in the functional mode, where scan_en deselects
# every scan data pin, so it is bounded like an asynchronous input
set_max_delay 8.333 -ignore_clock_latency -from [get_ports scan_in*]
# No hold check for an input that carries no data, see the bound above
set_false_path -hold -from [get_ports scan_in*]
