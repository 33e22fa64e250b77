# ------------------------------------------------------------------------------
# rfix16.limits.toml
# Specification limits of the two-lane rfix16 block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# A ceiling at twice the planned 31,000 placed cells, since synthesis settings
# alone move the count by half. The second lane adds about 4,000 cells.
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

# Sustained workload at two bins per cycle: a dwell of 128 samples at one
# sample per two cycles, so one record every 256 cycles and all 16 channels
[[goal]]
figure = "bench_cycles_per_record"
max    = 256

# Outline frozen after the first full pass, 1888.32 x 1258.74 um
[[goal]]
figure = "die_area_um2"
min    = 2376903
max    = 2376905
