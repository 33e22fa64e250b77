# ------------------------------------------------------------------------------
# rfix.limits.toml
# Specification limits of the rfix block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# A ceiling at twice the planned 31,000 placed cells, since synthesis settings
# alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------------------

# Each budget covers both directions of its handshake.
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]
load_ff   = 20

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name      = ["*"]
modes     = ["func", "shift"]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained workload at one bin per cycle, which the trial synthesis chose:
# a dwell takes 384 cycles, so one record every 384 cycles
[[goal]]
figure = "bench_cycles_per_record"
max    = 384

# Outline frozen at RTL freeze, 1802.88 x 1202.04 um
[[goal]]
figure = "die_area_um2"
min    = 2167133
max    = 2167135
