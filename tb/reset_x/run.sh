#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Four-state reset check of rfix in Icarus
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."

# The level's design JSON gives the defines of the RTL compile. A level
# other than rfix builds in a folder named after its JSON.
design_json=${RFIX_DESIGN:-design.json}
level=$(basename "$design_json" .json)
case "$level" in
  design) build=build/icarus/reset_x ;;
  *)      build=build/icarus/$level/reset_x ;;
esac
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if ! files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || ! define_lines=$(python3 -c 'import json, sys
for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items():
    print(f"-D{name}={value}")' "$design_json"); then
  echo "RESET X FAIL: $design_json could not be read"
  exit 1
fi
mapfile -t design <<< "$files"
defines=()
[ -z "$define_lines" ] || mapfile -t defines <<< "$define_lines"

if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s rfix_reset_x_tb -o "$build/rfix_reset_x_tb.vvp" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.v \
    "${design[@]}" \
    tb/reset_x/rfix_reset_x_tb.sv \
    > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "RESET X FAIL: the design does not compile in Icarus"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The first run resets the design and must pass. The second skips the reset,
# so the control outputs stay unknown, and must fail.
status=0

timeout 300 vvp -n "$build/rfix_reset_x_tb.vvp" > "$build/reset.log" 2>&1
code=$?
cat "$build/reset.log"
if [ $code -ne 0 ] || [ "$(grep -c '^RESET X BENCH PASS$' "$build/reset.log")" -ne 1 ]; then
  echo "MISS reset run: exit code $code"
  status=1
fi

timeout 300 vvp -n "$build/rfix_reset_x_tb.vvp" +skip_reset > "$build/skip_reset.log" 2>&1
code=$?
if [ $code -ne 1 ] || ! grep -q '^ERROR .* is x' "$build/skip_reset.log" \
    || ! grep -q '^RESET X BENCH FAIL' "$build/skip_reset.log"; then
  cat "$build/skip_reset.log"
  echo "MISS run without reset: exit code $code, an unknown output and a FAIL were expected"
  status=1
else
  echo "run without reset fails as expected: $(grep -m 1 '^ERROR' "$build/skip_reset.log")"
fi

if [ $status -eq 0 ]; then
  echo "RESET X PASS"
else
  echo "RESET X FAIL"
fi
exit $status
