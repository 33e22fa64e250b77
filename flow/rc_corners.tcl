# ----------------------------------------------------------------------------
# rc_corners.tcl
# Wire and via parasitics for estimates, per corner
# ----------------------------------------------------------------------------

# Layer values are fitted to the nominal extraction of run route-7, in kohm/um
# and pF/um. Sign-off scales capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, so the estimates do the same. Metal1 carries no
# signal routing and keeps the platform's values.
set rc_layers {
  Metal1  8.546e-3  1.0e-10
  Metal2  4.40e-4   1.52e-4
  Metal3  4.41e-4   1.76e-4
  Metal4  4.35e-4   1.52e-4
  Metal5  4.39e-4   2.00e-4
}

# Placement estimates have no layers. The signal figures are extracted values
# per um of Steiner length on nets of 200 to 1000 um, vias included. Clock
# nets keep the platform's resistance, which lies within the 1.7 to 2.9 ohm/um
# that their extraction showed at 100 to 500 um.
set rc_wires {
  signal  1.40e-3  1.86e-4
  clock   2.50e-3  1.43e-4
}

# Cut resistance of the technology LEF, in kohm, where the platform's
# setRC.tcl gives a tenth of it
set rc_vias {
  Via1     20.0e-3
  Via2     20.0e-3
  Via3     20.0e-3
  Via4     20.0e-3
  TopVia1  4.0e-3
  TopVia2  2.2e-3
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

foreach {rc_corner rc_scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -corner $rc_corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $rc_scale}]
  }
  foreach {via resistance} $rc_vias {
    set_layer_rc -corner $rc_corner -via $via -resistance $resistance
  }
  foreach {kind resistance capacitance} $rc_wires {
    set_wire_rc -corner $rc_corner -$kind -resistance $resistance \
      -capacitance [expr {$capacitance * $rc_scale}]
  }
}
