#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Scan shift simulation of an rfix netlist in Icarus
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

netlist=${1:-}
seed=${SEED:-1}
[ -n "$netlist" ] || fail "usage: tb/scan/run.sh NETLIST"
[ -f "$netlist" ] || fail "no netlist at $netlist"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# A netlist needs no defines, so the level's design JSON gives only the
# build folder. A level other than rfix builds in one named after its JSON.
design_json=${RFIX_DESIGN:-design.json}
level=$(basename "$design_json" .json)
case "$level" in
  design) build=build/scan_sim/$(basename "$netlist" .v) ;;
  *)      build=build/scan_sim/$level/$(basename "$netlist" .v) ;;
esac
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's flops and latches drive Q with zero delay, so a flop behind a
# deeper branch of the clock tree takes the new value of the flop ahead of
# it. A run-time copy of the models gives every Q and Q_N 100 ps.
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; do
  [ -f "$file" ] || fail "no model at $file"
done
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #0.1 (Q' "$build/sg13g2_stdcell_q_delay.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

start=$SECONDS
timeout 300 python3 tb/scan/scan_chains.py trace "$netlist" "$build/chains.json" \
    "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  || fail "the netlist could not be traced"
limits=$(python3 tb/scan/scan_chains.py limits "$build/chains.json") \
  || fail "no shift limits from $build/chains.json"
read -r core_limit ring_limit <<< "$limits"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if ! timeout 300 iverilog -g2012 -DFUNCTIONAL -s rfix_scan_tb -o "$build/rfix_scan_tb.vvp" \
    "$build/sg13g2_stdcell_q_delay.v" \
    "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$netlist" \
    tb/scan/rfix_scan_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "the netlist does not compile in Icarus"
fi
echo "traced and compiled in $((SECONDS - start)) s"

# Four runs of two chains each, since a chain that shifts zeros costs
# little and the random patterns dominate the run time
start=$SECONDS
runs=(3 12 48 192)
pids=()
logs=()
for chains in "${runs[@]}"; do
  logs+=("$build/shift_$chains.log")
  timeout 300 vvp -n "$build/rfix_scan_tb.vvp" +chains=$chains +seed=$seed \
    +core_limit=$core_limit +ring_limit=$ring_limit > "${logs[-1]}" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!runs[@]}"; do
  wait "${pids[$index]}"
  code=$?
  grep -m 4 '^ERROR' "${logs[$index]}"
  if [ $code -ne 0 ]; then
    echo "the run of chains mask ${runs[$index]} stopped with exit code $code"
    status=1
  fi
done
[ $status -eq 0 ] || fail "a simulation did not finish"
echo "shifted in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

python3 tb/scan/scan_chains.py report "$build/chains.json" "${logs[@]}" | tee "$build/report.log"
code=$?
if [ $code -eq 0 ] && [ "$(tail -n 1 "$build/report.log")" = "SCAN SHIFT PASS" ]; then
  exit 0
fi
[ "$(tail -n 1 "$build/report.log")" = "SCAN SHIFT FAIL" ] || echo "SCAN SHIFT FAIL"
exit 1
