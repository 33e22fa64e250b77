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
