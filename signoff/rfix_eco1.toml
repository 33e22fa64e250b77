# ------------------------------------------------------------------------------
# rfix_eco1.toml
# Sign-off configuration of ECO 1 on rfix
# ------------------------------------------------------------------------------

include = "signoff/rfix.limits.toml"
design  = "eco/eco1/rfix_eco1.json"

# The base level's build folder, which -D build=... moves. The ECO writes
# variant eco1 beside the base level's timing ECO (variant eco), and the
# patched copy is synthesized in its own folder.
[vars]
build = "build/flow"
synth = "build/eco1/synth/rfix"

[files]
synth = "$synth/results/ihp-sg13g2/rfix/base/1_2_yosys.v"
odb   = "$build/results/ihp-sg13g2/rfix/eco1/6_final.odb"
gds   = "$build/results/ihp-sg13g2/rfix/eco1/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------------------------

[frozen]
start  = "$build/results/ihp-sg13g2/rfix/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1"]
reason = "metal-only change on the released database: pins of existing cells are reconnected and only their nets are routed again"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The three nets whose pins the ECO moves (the flop's Q net, the shadow bit
# net and the new inverted shadow net) and the emptied config_excise net,
# as the ECO's trial counted them. Every other net is held while these are
# routed, so the router moves no neighbour.
[[goal]]
figure = "nets_rerouted"
max    = 4

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The base level's database in place of the ECO's, as if the script had not
# run: the register still resets to 1 against the patched RTL's 0
[[fault]]
name    = "eco_not_applied"
build   = "cp build/flow/results/ihp-sg13g2/rfix/eco/6_final.odb build/flow/results/ihp-sg13g2/rfix/eco1/6_final.odb"
needs   = ["build/flow/results/ihp-sg13g2/rfix/eco/6_final.odb"]
fails   = "equiv"
release = true

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/rfix_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rfix_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so in test the resets come straight from the pins and are held while the clocks run"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through rfix_reset_sync in their own domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_ring.request", "u_config_ring.acknowledge"]
reason = "four-phase configuration handshake between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_config_ring.shadow*", "u_config_ring.status_hold*"]
reason = "held while the request or the acknowledge that qualifies it is high, and a core reset spans three ring_clk edges (specification, Section 8.2), so the ring has copied the status hold register on any acknowledge from before the reset, and dropped its request, before a capture can follow the reset"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Slot budget of release 1.3, 10% below the workload power of release 1.2
# (54.4265 mW, run route-12 of the base level), rounded down
[[goal]]
figure = "power_mw"
max    = 48.98
