#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Top-level bench with rst_n at its minimum length
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "RESET MIN FAIL"
  exit 1
}

usage="usage: tb/reset_min/run.sh rtl | damaged"
view=${1:-}
case "$view" in
  rtl|damaged) ;;
  *) fail "$usage" ;;
esac
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator is not installed"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        tb/models/sg13g2_slgcp_1.v)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no model at $file"
done

design_json=${RFIX_DESIGN:-design.json}
level=$(basename "$design_json" .json)
[ "$level" != design ] || level=rfix
build=${RESET_MIN_BUILD:-build/reset_min}/$level/$view
jobs=${RESET_MIN_JOBS:-2}
rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Design and runs
# ----------------------------------------------------------------------------

python3 - "$design_json" > "$build/design.txt" <<'EOF' || fail "$design_json could not be read"
import json
import sys

design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print("file", path)
for name, value in (design.get("defines") or {}).items():
    print("define", f"-D{name}={value}")
for path in design["bench"]["files"]:
    print("bench", path)
for line in design["bench"]["plusargs"]:
    print("run", line)
print("period", design["clocks"][0]["period_ns"])
EOF

mapfile -t design < <(sed -n 's/^file //p' "$build/design.txt")
mapfile -t defines < <(sed -n 's/^define //p' "$build/design.txt")
mapfile -t benches < <(sed -n 's/^bench //p' "$build/design.txt")
period=$(sed -n 's/^period //p' "$build/design.txt")
[ "${#design[@]}" -gt 1 ] || fail "no RTL files in $design_json"
[ "${#benches[@]}" -eq 1 ] || fail "$design_json lists ${#benches[@]} bench files, one was expected"
bench=${benches[0]}
[ -f "$bench" ] || fail "no bench at $bench"

# Runs that reset the clk domain after power-up. reset_core and reset_both
# release rst_n through core_reset_release, config_reset times its own
# release inside a ring write.
runs=(reset_core reset_both config_reset)

if [ "$view" = damaged ]; then
  ring=$(printf '%s\n' "${design[@]}" | grep '/rfix_config_ring\.sv$')
  [ -n "$ring" ] || fail "no rfix_config_ring.sv in $design_json"
  python3 tests/cases/reset_min/damage.py "$ring" "$build/rfix_config_ring.sv" \
    || fail "the configuration ring could not be damaged"
  design=("${design[@]/#$ring/$build/rfix_config_ring.sv}")
fi

# ----------------------------------------------------------------------------
# Bench copy
# ----------------------------------------------------------------------------

# Every core_reset_release(4.0) holds rst_n for three ring_clk periods
# instead. The task waits cycles * period_ns, so the copy passes that time in
# clk cycles. The count stops the run when the bench gains or loses a call.
calls=4
release='core_reset_release(3.0 * ring_ns / period_ns)'

grep -A 1 '^ *task automatic core_reset_release(real cycles);$' "$bench" | grep -q '^ *#(cycles \* period_ns);$' \
  || fail "core_reset_release in $bench no longer waits cycles * period_ns"
found=$(grep -o 'core_reset_release(4\.0)' "$bench" | wc -l)
[ "$found" -eq "$calls" ] || fail "$bench has $found calls of core_reset_release(4.0), $calls were expected"
sed "s|core_reset_release(4\.0)|$release|g" "$bench" > "$build/rfix_tb.sv"
[ "$(grep -cF "$release" "$build/rfix_tb.sv")" -eq "$calls" ] || fail "the calls in $build/rfix_tb.sv were not all replaced"
echo "$level: $calls calls of core_reset_release(4.0) in $bench replaced by $release"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Built without optimization, which halves the build and leaves each run
# within seconds
start=$SECONDS
if ! timeout 900 verilator --binary --timing -j "$jobs" --build-jobs "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" \
    --x-initial unique --x-assign unique --timescale 1ns/1ps \
    --top-module rfix_tb --Mdir "$build/obj" -o rfix_tb \
    "${models[@]}" "${design[@]}" "$build/rfix_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  fail "the bench copy does not build in Verilator"
fi
echo "built $level $view in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every flop and memory word starts at a random value, seeded by the run
status=0
for name in "${runs[@]}"; do
  mapfile -t matches < <(sed -n "s/^run \(.*+test=$name\( .*\)\?\)$/\1/p" "$build/design.txt")
  if [ "${#matches[@]}" -ne 1 ]; then
    echo "MISS $name: $design_json has ${#matches[@]} runs of it, one was expected"
    status=1
    continue
  fi
  plusargs=${matches[0]}
  seed=$(sed -n 's/.*+seed=\([0-9]\+\).*/\1/p' <<< "$plusargs")
  log=$build/$name.log

  start=$SECONDS
  timeout 600 "$build/obj/rfix_tb" $plusargs +period_ns="$period" \
    +verilator+rand+reset+2 +verilator+seed+"${seed:-1}" > "$log" 2>&1
  code=$?
  seconds=$((SECONDS - start))

  passes=$(grep -c '^BENCH PASS$' "$log")
  verdict=$(grep -m 1 '^BENCH FAIL' "$log")
  grep -E '^[0-9]+ (core resets|records checked)' "$log" | sed "s/^/  $name: /"
  if [ $code -eq 0 ] && [ "$passes" -eq 1 ] && [ -z "$verdict" ] && ! grep -q '^%Error' "$log"; then
    echo "run $name ($plusargs): BENCH PASS in $seconds s"
  else
    grep -m 5 '^ERROR' "$log" | sed "s/^/  $name: /"
    echo "run $name ($plusargs): ${verdict:-no BENCH PASS} in $seconds s, exit code $code"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "RESET MIN PASS"
else
  echo "RESET MIN FAIL"
fi
exit $status
