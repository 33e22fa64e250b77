# ----------------------------------------------------------------------------
# rfix_common.sdc
# Budgets, derates and crossings shared by both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.5  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The Liberty views leave the inputs undriven, because write_timing_model
# would count the driver into every arc and the chip adds its own
if {![info exists undriven_inputs]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata* m_axis_tvalid}]

# ----------------------------------------------------------------------------
# Data transition
# ----------------------------------------------------------------------------

# A level that sets RFIX_DATA_TRANSITION (ns) holds data pins below
# Liberty's 2.5 ns, to about an eighth of the 8.333 ns clk period (1.0 ns).
# At the slow corner a gate slows by up to a third of its input slew
# (sg13g2_nand2_1), so a pin at 1.0 ns costs about 0.3 ns against a sharp
# edge, under 4% of the period, where 2.5 ns cost 0.65 ns. Clock paths keep
# Liberty's limit.
if {[info exists ::env(RFIX_DATA_TRANSITION)]} {
  set_max_transition -data_path $::env(RFIX_DATA_TRANSITION) [get_clocks {clk ring_clk}]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside  [at_mean_arrival clk]
set ring_outside  [at_mean_arrival ring_clk]

set sample_budget 3.3
set record_budget 4.6
set ring_budget   22.0

# Sample stream
set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set sample_ready  [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay  {*}$core_outside -min 0.0            $sample_inputs
set_output_delay {*}$core_outside -max $sample_budget $sample_ready
set_output_delay {*}$core_outside -min 0.0            $sample_ready

# Record stream
set record_outputs [get_ports {m_axis_tdata* m_axis_tvalid}]
set record_ready   [get_ports m_axis_tready]

set_input_delay  {*}$core_outside -max $record_budget $record_ready
set_input_delay  {*}$core_outside -min 0.0            $record_ready
set_output_delay {*}$core_outside -max $record_budget $record_outputs
set_output_delay {*}$core_outside -min 0.0            $record_outputs

# Configuration ring
set ring_inputs [get_ports {ring_din ring_shift ring_update}]
set ring_output [get_ports ring_dout]

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0          $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_output
set_output_delay {*}$ring_outside -min 0.0          $ring_output

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# rst_n asserts asynchronously and releases through u_core_reset, so its
# paths are bounded to one clk period and need no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion, see the bound above
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n asserts asynchronously and releases through u_ring_reset, so
# its paths are bounded to one ring_clk period and need no hold check
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous assertion, see the bound above
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Configuration ring crossings
# ----------------------------------------------------------------------------

# Where scan_en is timed against both clocks, its copy from the other domain's
# clock falls under these bounds too

# The request synchronizer and the shadow register that it qualifies cross
# from ring_clk into clk. One clk period bounds both, so the shadow settles
# before the synchronized request can capture it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check has no meaning here
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge synchronizer and the status hold register cross from clk
# into ring_clk under the same bound
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so a hold check has no meaning here
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
