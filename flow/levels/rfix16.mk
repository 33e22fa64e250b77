# ----------------------------------------------------------------------------
# rfix16.mk
# Level settings of rfix16, two lanes
# ----------------------------------------------------------------------------

export RFIX_LANES      = 2
export VERILOG_DEFINES = -DRFIX_LANES=2

# Outline of the placed trial: 3:2 at 53% of the core less the keep-out
# for the 63,244 cells and five SRAMs that trial rfix16-place-2 placed at
# the plan's estimate of 1876.80 x 1251.18 um
export RFIX_DIE = 1836.96 1224.72
