# ----------------------------------------------------------------------------
# rfix.mk
# Level settings of rfix, one lane
# ----------------------------------------------------------------------------

export RFIX_LANES = 1

# Outline frozen at RTL freeze from the routed design of run route-4
export RFIX_DIE = 1802.88 1202.04

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Built as rfix16's tree of release 1.1, which met the skew of about 0.4 ns
# of the specification, Section 9. rfix's own tree read 0.418 ns (route-12)
# at a buffer distance of 100 um.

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

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Routed again after the ECO rounds (flow/eco_reroute.tcl). In route-15, the
# release run of 1.3 from ac342c8, the detailed router took this net's Metal2
# leg 5 nm off its track (x = 494.875 um, y = 1017.37 to 1017.66 um). That
# left a notch which breaks the kit's rule M2.b (0.205 um against at least
# 0.21) and which the router's own check does not see. Routed again alone on
# route-15's database (trial reroute-1), the net stayed on its tracks. The
# name belongs to this netlist: a netlist without it stops the stage
# (FLW-0941), and the list is then taken again from sign-off's DRC report.
RFIX_REROUTE_NETS = u_butterfly._01406_
