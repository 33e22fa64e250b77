#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the detect unit testbench
# ----------------------------------------------------------------------------
#
# Usage: tb/detect/run.sh [tiles]
# Every run must print PASS. The last run checks against a record with one
# flipped bit and must print FAIL.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/detect}
tiles=${1:-240}
rtl=$root/rtl

sources="$root/tb/models/sg13g2_slgcp_1.v $rtl/rfix_clock_gate.sv $rtl/rfix_detector.sv
  $rtl/rfix_cluster.sv $rtl/rfix_accumulator.sv $root/tb/detect/detect_tb.sv"

mkdir -p "$build"
failures=0

# ============================================================================
# Vectors
# ============================================================================

if ! python3 "$root/tb/detect/detect_vectors.py" --tiles "$tiles" --seed 7 \
     --out "$build/vectors" > "$build/vectors.log" 2>&1; then
  echo "MISS vectors: generator failed, see $build/vectors.log"
  exit 1
fi
echo "vectors: $(cat "$build/vectors.log")"

python3 "$root/tb/detect/detect_vectors.py" --tiles "$tiles" --seed 7 --corrupt 17 \
  --out "$build/vectors_corrupt" > /dev/null

# ============================================================================
# Build and run
# ============================================================================

for lanes in 2 1; do
  bench=detect_tb_lanes$lanes
  log=$build/$bench.build.log
  if ! verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-WIDTHTRUNC \
       -GLANES=$lanes --top-module detect_tb -Mdir "$build/$bench" -o "$bench" \
       $sources > "$log" 2>&1; then
    echo "MISS $bench: build failed, see $log"
    failures=$((failures + 1))
    continue
  fi

  # ready percent and fill gap of each run
  for run in "100 0" "100 300" "50 0" "7 0" "1 0" "30 40"; do
    set -- $run
    name=$bench.ready$1.gap$2
    "$build/$bench/$bench" +vectors="$build/vectors" +tiles="$tiles" \
      +ready_percent="$1" +fill_gap="$2" +verilator+seed+$((lanes * 100 + $1 + $2)) \
      > "$build/$name.log" 2>&1
    if grep -q "^PASS detect" "$build/$name.log"; then
      grep "^PASS detect" "$build/$name.log"
    else
      echo "MISS $name: no PASS line, see $build/$name.log"
      failures=$((failures + 1))
    fi
  done
done

# ============================================================================
# Four-state runs
# ============================================================================

# Icarus shows an unknown value that reaches a record, which the two-state
# runs above cannot
for lanes in 2 1; do
  bench=detect_tb_icarus$lanes
  if ! iverilog -g2012 -P detect_tb.LANES=$lanes -s detect_tb -o "$build/$bench.vvp" \
       $sources > "$build/$bench.build.log" 2>&1; then
    echo "MISS $bench: build failed, see $build/$bench.build.log"
    failures=$((failures + 1))
    continue
  fi
  vvp -n "$build/$bench.vvp" +vectors="$build/vectors" +tiles="$tiles" +ready_percent=30 \
    +fill_gap=40 > "$build/$bench.log" 2>&1
  if grep -q "^PASS detect" "$build/$bench.log"; then
    echo "$(grep "^PASS detect" "$build/$bench.log") (Icarus)"
  else
    echo "MISS $bench: no PASS line, see $build/$bench.log"
    failures=$((failures + 1))
  fi
done

# ============================================================================
# Run that must fail
# ============================================================================

name=detect_tb_lanes2.corrupt
"$build/detect_tb_lanes2/detect_tb_lanes2" +vectors="$build/vectors_corrupt" +tiles="$tiles" \
  +ready_percent=50 > "$build/$name.log" 2>&1
if grep -q "^FAIL detect" "$build/$name.log"; then
  echo "corrupted record fails as it must: $(grep "^FAIL detect" "$build/$name.log")"
else
  echo "MISS $name: the corrupted record was not caught, see $build/$name.log"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "detect bench: $failures miss(es)"
  exit 1
fi
echo "detect bench: all passed"
