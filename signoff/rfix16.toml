# ------------------------------------------------------------------------------
# rfix16.toml
# Sign-off configuration of the two-lane rfix16 block
# ------------------------------------------------------------------------------

include = "signoff/rfix16.limits.toml"
design  = "designs/rfix16.json"

# The flow's build folder and variant, which -D build=... moves. Sign-off
# reads the ECO stage's database; synthesis stays in the base variant.
[vars]
build   = "build/flow16"
variant = "eco"

[files]
synth = "$build/results/ihp-sg13g2/rfix/base/1_2_yosys.v"
odb   = "$build/results/ihp-sg13g2/rfix/$variant/6_final.odb"
gds   = "$build/results/ihp-sg13g2/rfix/$variant/6_final.gds"
# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/rfix_func.sdc"]
vars = { RFIX_DATA_TRANSITION = "1.0" }

[[mode]]
name = "shift"
sdc  = ["flow/rfix_shift.sdc"]
vars = { RFIX_DATA_TRANSITION = "1.0" }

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
# (62.2575 mW, run rfix16-route-8), rounded down
[[goal]]
figure = "power_mw"
max    = 56.03
