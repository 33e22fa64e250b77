#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# FFT no-stall simulation of rfix in Icarus
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "NOSTALL FAIL"
  exit 1
}

usage="usage: tb/nostall/run.sh rtl | damaged | NETLIST"
view=${1:-}
[ -n "$view" ] || fail "$usage"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

dwells=${DWELLS:-48}
seed=${SEED:-1}
case_dir=${CASE:-tests/cases/workload}
limit=${TIME_LIMIT:-5400}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; do
  [ -f "$file" ] || fail "no model at $file"
done
for file in "$case_dir/info.hex" "$case_dir/input.hex" "$case_dir/records.hex"; do
  [ -f "$file" ] || fail "no case file $file"
done

case "$view" in
  rtl|damaged) name=$view ;;
  *)
    [ -f "$view" ] || fail "no netlist at $view ($usage)"
    name=$(basename "$view" .v)
    ;;
esac
# The level's design JSON gives the defines of the RTL compile. A level
# other than rfix builds in a folder named after its JSON.
design_json=${RFIX_DESIGN:-design.json}
level=$(basename "$design_json" .json)
case "$level" in
  design) build=${NOSTALL_BUILD:-build/nostall}/$name ;;
  *)      build=${NOSTALL_BUILD:-build/nostall}/$level/$name ;;
esac
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# The kit's flops and its SRAM drive their outputs with zero delay, so in a
# netlist a register behind a deeper branch of the clock tree would take the
# new value of one ahead of it. The SRAM clocks are tapped early from the
# tree, which makes this certain for the SRAM read registers. Run-time copies
# of the models give every flop output and the SRAM data output 100 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_q_delay.v"
[ "$(grep -c 'buf #0.1 (Q' "$build/sg13g2_stdcell_q_delay.v")" -gt 0 ] \
  || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"
{
  echo '`timescale 1ns/1ps'
  sed -E 's/^assign A_DOUT=\s*dr_r;/assign #0.1 A_DOUT = dr_r;/' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$build/sram_core_delay.v"
grep -q 'assign #0.1 A_DOUT' "$build/sram_core_delay.v" \
  || fail "no SRAM data output found to delay in $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
srams=("$build/sram_core_delay.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

# ----------------------------------------------------------------------------
# Design and watched registers
# ----------------------------------------------------------------------------

defines=()
case "$view" in
  rtl|damaged)
    files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
      || fail "$design_json could not be read"
    define_lines=$(python3 -c 'import json, sys
for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items():
    print(f"-D{name}={value}")' "$design_json") || fail "$design_json could not be read"
    mapfile -t design <<< "$files"
    [ "${#design[@]}" -gt 1 ] || fail "no RTL files in $design_json"
    [ -z "$define_lines" ] || mapfile -t defines <<< "$define_lines"
    if [ "$view" = damaged ]; then
      python3 tests/cases/nostall/damage.py rtl/rfix_fft_sequencer.sv "$build/rfix_fft_sequencer.sv" \
        || fail "the sequencer could not be damaged"
      design=("${design[@]/#rtl\/rfix_fft_sequencer.sv/$build/rfix_fft_sequencer.sv}")
    fi
    sources=("${srams[@]}" tb/models/sg13g2_slgcp_1.v "${design[@]}")
    python3 tb/nostall/watch.py rtl "$build/watch.svh" || fail "no watched registers"
    ;;
  *)
    sources=("$build/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" "${srams[@]}" "$view")
    timeout 300 python3 tb/nostall/watch.py "$view" "$build/watch.svh" || fail "the watched flops are not all in $view"
    ;;
esac

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

start=$SECONDS
if ! timeout 900 iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -I "$build" -s rfix_nostall_tb -o "$build/rfix_nostall_tb.vvp" \
    "${sources[@]}" tb/nostall/rfix_nostall_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "the $name view does not compile in Icarus"
fi
echo "compiled $name in $((SECONDS - start)) s"

start=$SECONDS
timeout "$limit" vvp -n "$build/rfix_nostall_tb.vvp" +case="$case_dir" +dwells="$dwells" +seed="$seed" \
  > "$build/run.log" 2>&1
code=$?
grep -v '^VCD\|^WARNING\|\$finish called' "$build/run.log" | tail -n 40
echo "simulated $name in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdicts=$(grep -cE '^NOSTALL (PASS|FAIL)$' "$build/run.log")
verdict=$(grep -E '^NOSTALL (PASS|FAIL)$' "$build/run.log" | tail -n 1)
if [ $code -eq 0 ] && [ "$verdicts" -eq 1 ] && [ "$verdict" = "NOSTALL PASS" ]; then
  exit 0
fi
[ $code -eq 0 ] || echo "the simulation stopped with exit code $code"
[ "$verdict" = "NOSTALL FAIL" ] || echo "NOSTALL FAIL"
exit 1
