# ----------------------------------------------------------------------------
# synth_keep.tcl
# Units kept as modules through synthesis
# ----------------------------------------------------------------------------

# Each unit stays a module of its own, so that every cell carries its
# unit's name into placement (regions, register file bounding box)
foreach unit {input_buffer window regfile butterfly fft_sequencer power tile_buffer
              detector cluster accumulator record_out config_ring} {
  setattr -mod -set keep_hierarchy 1 rfix_${unit}*
}

# The register file's write select copies must not merge into one register,
# because each drives only its own group of data muxes
setattr -set keep 1 rfix_regfile*/c:*g_group*select*_q

# Register outputs keep their own net names. Otherwise a register that feeds
# a carry-save tree or a clock gate port takes the name of that net
# (g_adder[0].x for split_q, u_gate.enable for write_q).
foreach unit {window regfile butterfly} {
  setattr -set keep 1 rfix_${unit}*/w:*_q
}
