#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_screen.sh
# Workload power of a stage database, estimated parasitics
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "POWER SCREEN FAIL"
  exit 1
}

database=${1:-}
name=${2:-}
[ -n "$database" ] && [ -n "$name" ] || fail "usage: flow/power_screen.sh DATABASE NAME"
[ -f "$database" ] || fail "no database at $database"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# The level's settings, such as its clock wire estimate, come from
# flow/levels through make, which exports RFIX_LANES with them
level=${LEVEL:-rfix}
[ -n "${RFIX_LANES:-}" ] || fail "no level settings in the environment, run make LEVEL=$level power-screen"
threads=${POWER_SCREEN_THREADS:-4}
build=build/power_screen/$name
rm -rf "$build"
mkdir -p "$build"
echo "$database" > "$build/database.txt"

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_SCREEN_ODB=$database
export POWER_SCREEN_CELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
sram_libs=""
sram_models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for sram in $srams; do
  sram_libs+=" $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib"
  sram_models+=" $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$sram.v"
done
export POWER_SCREEN_SRAM_LIBS=$sram_libs
for file in "$POWER_SCREEN_CELL_LIB" $sram_libs $sram_models tb/models/sg13g2_slgcp_1.v tb/rfix_tb.sv flow/power_screen_top.sv; do
  [ -f "$file" ] || fail "no file at $file"
done
for tool in openroad yosys verilator python3 /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Runs one step under a time limit, with its wall time and peak memory
# appended to steps.tsv, and stops the screen where it fails
printf "step\tseconds\tpeak_mb\n" > "$build/steps.tsv"
step() {
  local label=$1 limit=$2
  shift 2
  echo "power screen $name: $label"
  /usr/bin/time -f "%e %M" -o "$build/$label.time" timeout "$limit" "$@" > "$build/$label.log" 2>&1
  local code=$?
  read -r seconds kilobytes < <(tail -n 1 "$build/$label.time")
  printf "%s\t%s\t%d\n" "$label" "$seconds" "$((kilobytes / 1024))" >> "$build/steps.tsv"
  if [ $code -ne 0 ]; then
    tail -n 20 "$build/$label.log"
    fail "step $label stopped with exit code $code, see $build/$label.log"
  fi
}

# ----------------------------------------------------------------------------
# Netlist and workload
# ----------------------------------------------------------------------------

# POWER_SCREEN_SAIF names an activity file that an earlier screen of the same
# database wrote, such as a damaged case, in place of the simulation
if [ -n "${POWER_SCREEN_SAIF:-}" ]; then
  [ -s "$POWER_SCREEN_SAIF" ] || fail "no activity at $POWER_SCREEN_SAIF"
  echo "power screen $name: activity from $POWER_SCREEN_SAIF, no simulation"
else
  # Netlist without physical cells
  export POWER_SCREEN_NETLIST=$build/netlist.v
  step netlist 600 openroad -exit -no_init -threads "$threads" flow/power_screen_netlist.tcl
  grep -q "^POWER SCREEN NETLIST" "$build/netlist.log" || fail "no netlist written, see $build/netlist.log"
  grep -q "^module rfix " "$build/netlist.v" || fail "$build/netlist.v holds no module rfix"

  # Cell models from the typical Liberty. The clock gate's latch is a
  # statetable that read_liberty can't build, so its model comes from tb/models.
  step models 300 yosys -q -p "
    read_liberty -ignore_miss_func $POWER_SCREEN_CELL_LIB
    proc
    write_verilog -noattr $build/cells.v
  "
  grep -q "^module sg13g2_sdfrbpq_1" "$build/cells.v" || fail "no flop model in $build/cells.v"

  # Locked bench on the netlist
  step build 1200 verilator --binary --timing --trace-saif --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module power_screen_top -j "$threads" --Mdir "$build/obj" -o simulation \
    "$build/cells.v" tb/models/sg13g2_slgcp_1.v $sram_models "$build/netlist.v" \
    tb/rfix_tb.sv flow/power_screen_top.sv

  step simulation 900 "$build/obj/simulation" +test=workload +seed=1 +period_ns=8.333 +saif="$build/activity.saif"
  grep -E "^(ERROR|BENCH|[0-9]+ records checked)" "$build/simulation.log"
  grep -qx "BENCH PASS" "$build/simulation.log" || fail "the bench did not pass on the netlist, see $build/simulation.log"
  [ -s "$build/activity.saif" ] || fail "no activity written to $build/activity.saif"
  export POWER_SCREEN_SAIF=$build/activity.saif
fi

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

export POWER_SCREEN_SCOPE=power_screen_top/bench/dut
export POWER_SCREEN_OUT=$build
step power 900 openroad -exit -no_init -threads "$threads" flow/power_screen_power.tcl
grep "^POWER SCREEN ACTIVITY" "$build/power.log"
grep -q "^POWER SCREEN POWER DONE" "$build/power.log" || fail "no power report, see $build/power.log"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# BASE names an earlier screen of the level, such as release 1.2's tree stage
baseline=()
if [ -n "${BASE:-}" ]; then
  baseline=(--baseline "build/power_screen/$BASE/power_screen.json")
fi
python3 flow/power_screen.py --name "$name" --level "$level" --database "$database" --folder "$build" "${baseline[@]}" \
  | tee "$build/summary.txt"
[ "$(tail -n 1 "$build/summary.txt")" = "POWER SCREEN DONE" ] || fail "no summary, see $build/summary.txt"
