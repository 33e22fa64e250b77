# ----------------------------------------------------------------------------
# rfix16.mk
# Level settings of rfix16, two lanes
# ----------------------------------------------------------------------------

export RFIX_LANES      = 2
export VERILOG_DEFINES = -DRFIX_LANES=2

# Outline frozen from the routed design of run rfix16-route-5: 3:2 at 53%
# of the core less the keep-out for its 65,784 cells and five SRAMs
# (1,192,527 um2). Route-5 itself ran at the placed trial's 1836.96 x
# 1224.72 um, where it filled 56.0%.
export RFIX_DIE = 1888.32 1258.74

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Synchronized resets distributed by balanced trees after the first repair,
# in place of the serial buffer chains that it builds. In the global
# placement step the tree stopped with EST-0104 (trial rfix16-route-2).
export RFIX_RESET_TREES = u_core_reset u_ring_reset
export POST_RESIZE_TCL  = $(RFIX_FLOW_DIR)/reset_tree.tcl

# Repair buffers of timing-driven global placement join no group, so they
# are moved back beside the cells of their region
export RFIX_GROUP_BUFFERS = 1

# Data slew limit of the constraints in ns, derived in the SDC
export RFIX_DATA_TRANSITION = 1.0

# The pin band below pair A keeps its rows and goes before legalization, so
# that pair A's read registers stay in the first row at their pins. With
# the rows cut, they lay 30 to 55 um below it (trial rfix16-place-2).
export RFIX_BAND_ROWS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Repeaters every 400 um, the slew-limited spacing of sg13g2_buf_16 on the
# clock wire (specification, Section 9.8). The delay-optimal spacing of
# about 890 um leaves the fanout-8 leaves over 150 ps.
export RFIX_CTS_DISTANCE = 400

# At that spacing the tree builder drove up to 32 branches from one buffer
# (run rfix16-route-4), so nets over the fanout limit are split after it
export RFIX_CLOCK_FANOUT = 1

# Clock wire estimate of the tree stage in kohm/um and pF/um, before the
# corner scale of capacitance. Fitted to the extracted clock arrivals of run
# rfix16-route-5, where the flow's 2.5 ohm/um read the trunk 0.15 ns late
# against the delay buffers of the gated branches.
export RFIX_CLOCK_WIRE = 0.9e-3 1.43e-4

# Registers more than 0.32 ns ahead of the latest get one more tree buffer.
# The margin under the specification's skew of about 0.4 ns is for the
# routed tree, which spread 0.03 to 0.07 ns wider than the fitted estimate.
export RFIX_SKEW_TARGET = 0.32

# Each SRAM tap is moved until the measured lead is met, in up to three rounds
export RFIX_SRAM_TAP_ROUNDS = 3
