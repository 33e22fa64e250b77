# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Block supply pins are the TopMetal1 stripes. TopMetal2 belongs to the top
# level and is not drawn.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# The Metal1 rails run parallel to the Metal5 stripes, so they reach the
# grid only through the TopMetal1 stripes, which are set close for that
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.0  -pitch 37.8  -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 30.24 -offset 7.56 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 and meet the core grid's
# Metal5 stripes over the macro
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE

add_pdn_connect -grid sram -layers {Metal4 Metal5}
