# ----------------------------------------------------------------------------
# scan_replace.tcl
# Mux-D scan flops in place of every flop
# ----------------------------------------------------------------------------

# Runs ahead of the power grid, since scan_replace crashes on IHP once the
# grid exists. The scan pins stay open until the chains are stitched after
# global placement.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
utl::info FLW 901 "Scan flops after replacement: $scan_flops"
