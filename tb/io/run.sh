#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the input and output unit testbenches
# ----------------------------------------------------------------------------
#
# Usage: tb/io/run.sh [bench ...]
# Each bench runs once as is, where it must print PASS, and once with
# +fault, where it must print FAIL.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/io}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
gate="$root/tb/models/sg13g2_slgcp_1.v $rtl/rfix_clock_gate.sv"

# ============================================================================
# Sources of each bench
# ============================================================================

declare -A sources
sources[tb_config_ring]="$rtl/rfix_sync.sv $rtl/rfix_reset_sync.sv $rtl/rfix_config_ring.sv"
sources[tb_config_ring_reset]="$rtl/rfix_sync.sv $rtl/rfix_reset_sync.sv $rtl/rfix_config_ring.sv"
sources[tb_input_buffer]="$gate $rtl/rfix_reset_sync.sv $rtl/rfix_sram_512x32.sv $rtl/rfix_input_buffer.sv
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources[tb_power]="$rtl/rfix_power.sv"
sources[tb_tile_buffer]="$gate $rtl/rfix_sram_256x32.sv $rtl/rfix_tile_buffer.sv
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources[tb_record_out]="$gate $rtl/rfix_reset_sync.sv $rtl/rfix_record_out.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(tb_config_ring tb_config_ring_reset tb_input_buffer tb_power tb_tile_buffer tb_record_out)
fi

# ============================================================================
# Build and run
# ============================================================================

failures=0
mkdir -p "$build"

for bench in "${benches[@]}"; do
  if [ -z "${sources[$bench]:-}" ]; then
    echo "MISS $bench: unknown bench"
    failures=$((failures + 1))
    continue
  fi

  log=$build/$bench.build.log
  if ! verilator --binary --timing --build-jobs 2 -DFUNCTIONAL --timescale 1ns/1ps \
       -Wno-fatal -Wno-WIDTHTRUNC -Wno-ZERODLY --top-module "$bench" \
       -Mdir "$build/$bench" -o "$bench" \
       ${sources[$bench]} "$root/tb/io/$bench.sv" > "$log" 2>&1; then
    echo "MISS $bench: build failed, see $log"
    failures=$((failures + 1))
    continue
  fi

  "$build/$bench/$bench" > "$build/$bench.log" 2>&1
  if grep -q "^PASS $bench" "$build/$bench.log"; then
    grep "^PASS $bench" "$build/$bench.log"
  else
    echo "MISS $bench: no PASS line, see $build/$bench.log"
    failures=$((failures + 1))
  fi

  "$build/$bench/$bench" +fault > "$build/$bench.fault.log" 2>&1
  if grep -q "^FAIL $bench" "$build/$bench.fault.log"; then
    echo "fault run of $bench fails as it must: $(grep "^FAIL $bench" "$build/$bench.fault.log")"
  else
    echo "MISS $bench: the fault run did not fail, see $build/$bench.fault.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "io benches: $failures miss(es)"
  exit 1
fi
echo "io benches: all passed"
