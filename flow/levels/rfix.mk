# ----------------------------------------------------------------------------
# rfix.mk
# Level settings of rfix, one lane
# ----------------------------------------------------------------------------

export RFIX_LANES = 1

# Outline frozen at RTL freeze from the routed design of run route-4
export RFIX_DIE = 1802.88 1202.04
