#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Build and run the FFT and register file testbenches
# ----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/fft
mkdir -p "$build"

# Build one bench into build/fft/<top>, showing the log only on failure
compile() {
  local top=$1
  shift
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal \
      --top-module "$top" -Mdir "$build/$top" -o "$top" "$@" \
      > "$build/$top.build.log" 2>&1; then
    tail -n 40 "$build/$top.build.log"
    exit 1
  fi
}

# The verdict is the last line that the bench prints of its own
verdict() {
  grep -E "^$2 BENCH (PASS|FAIL)" "$build/$1.log" | tail -n 1 | grep -qx "$2 BENCH PASS"
}

# ----------------------------------------------------------------------------
# Register file ports
# ----------------------------------------------------------------------------

compile rfix_regfile_tb \
  rtl/rfix_clock_gate.sv \
  tb/models/sg13g2_slgcp_1.v \
  rtl/rfix_regfile.sv \
  tb/fft/rfix_regfile_tb.sv

timeout 60 "$build/rfix_regfile_tb/rfix_regfile_tb" +verilator+quiet | tee "$build/rfix_regfile_tb.log"
verdict rfix_regfile_tb REGFILE

# ----------------------------------------------------------------------------
# FFT engine
# ----------------------------------------------------------------------------

compile rfix_fft_tb \
  rtl/rfix_fft_schedule_pkg.sv \
  rtl/rfix_clock_gate.sv \
  tb/models/sg13g2_slgcp_1.v \
  rtl/rfix_regfile.sv \
  rtl/rfix_butterfly.sv \
  rtl/rfix_window.sv \
  rtl/rfix_fft_sequencer.sv \
  tb/fft/rfix_fft_tb.sv

# Extra arguments go to the FFT bench as plusargs, such as +seed=7
timeout 60 "$build/rfix_fft_tb/rfix_fft_tb" +verilator+quiet "$@" | tee "$build/rfix_fft_tb.log"
verdict rfix_fft_tb FFT
