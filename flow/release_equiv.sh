#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# release_equiv.sh
# Level netlist against release 1.2's, by equivalence
# ----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "RELEASE EQUIVALENCE FAIL"
  exit 1
}

level=${1:-}
current=${2:-}
case $level in
  rfix)   folder=flow ;;
  rfix16) folder=flow16 ;;
  *)      fail "usage: release_equiv.sh rfix|rfix16 NETLIST|--release-netlist" ;;
esac
release=${RELEASE_COMMIT:-94533c8707cadafd35cde3c712a8e4df48f07969}
build=${RELEASE_BUILD:-build/release_equiv}/$level
work=${RELEASE_WORK:-$build}
cores=${FLOW_CORES:-2}

# --release-netlist builds the release netlist, prints its path and stops
if [ "$current" != --release-netlist ]; then
  [ -f "$current" ] || fail "no synthesized netlist at $current"
  echo "level $level: $current against release ${release:0:7}"
fi
git cat-file -e "$release^{commit}" 2>/dev/null || fail "release commit $release is not in this repository"
mkdir -p "$build" "$work"

# ----------------------------------------------------------------------------
# Release netlist
# ----------------------------------------------------------------------------

# The release's own sources and flow settings, synthesized by its own
# Makefile in a work tree of that commit. The proofs of one level share the
# tree, and the lock lets only one of them build it.
exec 9> "$build/tree.lock"
flock 9 || fail "no lock on $build/tree.lock"
tree=$build/tree
if [ ! -f "$tree/.release" ] || [ "$(cat "$tree/.release")" != "$release" ]; then
  git worktree remove --force "$tree" > /dev/null 2>&1 || rm -rf "$tree"
  git worktree add --force --detach "$tree" "$release" > "$work/worktree.log" 2>&1 \
    || fail "no work tree of $release, see $work/worktree.log"
  echo "$release" > "$tree/.release"
fi

# The release's make gets a clean environment, because the project's Makefile
# exports its level's settings and passes its command line (FLOW_BUILD, for
# example) down through MAKEFLAGS.
environment=(TMPDIR=/tmp)
for name in PATH HOME LANG PDK_ROOT FLOW_HOME PYTHON_EXE YOSYS_EXE OPENROAD_EXE; do
  [ -n "${!name:-}" ] && environment+=("$name=${!name}")
done
(cd "$tree" && env -i "${environment[@]}" make --no-print-directory LEVEL="$level" FLOW_CORES="$cores" synth) \
  > "$work/synth.log" 2>&1 || fail "synthesis of the release failed, see $work/synth.log"
reference=$tree/build/$folder/results/ihp-sg13g2/rfix/base/1_2_yosys.v
[ -f "$reference" ] || fail "no release netlist at $reference"
exec 9>&-
if [ "$current" = --release-netlist ]; then
  echo "$reference"
  exit 0
fi

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

# Source attributes carry the paths and line numbers of each tree
strip_sources() {
  sed -E 's/\(\* src = "[^"]*" \*\)//' "$1" | grep -v '^[[:space:]]*$'
}
if diff -q <(strip_sources "$reference") <(strip_sources "$current") > /dev/null; then
  echo "text: equal to the release netlist once source attributes are removed"
else
  echo "text: differs from the release netlist ($(diff <(strip_sources "$reference") <(strip_sources "$current") | grep -c '^[<>]') lines)"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
kit_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The Liberty view gives the clock gate's latch as a statetable, which
# read_liberty cannot build, so the gate is modelled here from that table
cat > "$work/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  input GATE, CLK, SCE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# Sequential models against the kit's Verilog, one input toggled per step
export YOSYS_MAX_THREADS=${YOSYS_MAX_THREADS:-2}
TMPDIR=/tmp timeout 300 yosys -q -l "$work/models.log" -p "
  read_liberty -ignore_miss_func $cells
  read_verilog $work/sg13g2_slgcp_1.v
  proc
  rename sg13g2_dfrbpq_1 model_dfrbpq_1
  rename sg13g2_sdfrbpq_1 model_sdfrbpq_1
  rename sg13g2_dlhq_1 model_dlhq_1
  rename sg13g2_slgcp_1 model_slgcp_1
  select model_*
  write_verilog -noattr -selected $work/models.v
" > /dev/null 2>&1 || fail "yosys could not write the cell models, see $work/models.log"
cat > "$work/models_tb.v" <<'BENCH'
module models_tb;
  reg clk, d, reset_b, scd, sce, gate;
  wire [3:0] kit, model;
  integer step, errors;

  sg13g2_dfrbpq_1  kit_flop    (.Q(kit[0]),   .CLK(clk), .D(d), .RESET_B(reset_b));
  model_dfrbpq_1   model_flop  (.Q(model[0]), .CLK(clk), .D(d), .RESET_B(reset_b));
  sg13g2_sdfrbpq_1 kit_scan    (.Q(kit[1]),   .CLK(clk), .D(d), .RESET_B(reset_b), .SCD(scd), .SCE(sce));
  model_sdfrbpq_1  model_scan  (.Q(model[1]), .CLK(clk), .D(d), .RESET_B(reset_b), .SCD(scd), .SCE(sce));
  sg13g2_dlhq_1    kit_latch   (.Q(kit[2]),   .D(d), .GATE(gate));
  model_dlhq_1     model_latch (.Q(model[2]), .D(d), .GATE(gate));
  sg13g2_slgcp_1   kit_gate    (.GCLK(kit[3]),   .GATE(gate), .CLK(clk), .SCE(sce));
  model_slgcp_1    model_gate  (.GCLK(model[3]), .GATE(gate), .CLK(clk), .SCE(sce));

  initial begin
    errors = 0;
    {clk, d, reset_b, scd, sce, gate} = 6'b010011;
    #1 {reset_b, gate} = 2'b01;
    #1 reset_b = 1;
    for (step = 0; step < 20000; step = step + 1) begin
      case ($urandom % 6)
        0: clk = !clk;
        1: d = !d;
        2: reset_b = ($urandom % 8) != 0;
        3: scd = !scd;
        4: sce = !sce;
        5: gate = !gate;
      endcase
      #1;
      if (kit !== model) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("step %0d: kit %b, model %b (flop, scan flop, latch, clock gate)", step, kit, model);
      end
    end
    $display("models: %0d steps, %0d mismatches", step, errors);
    $finish;
  end
endmodule
BENCH
iverilog -g2012 -DFUNCTIONAL -s models_tb -o "$work/models_tb.vvp" "$work/models_tb.v" "$work/models.v" \
  "$kit_cells/sg13g2_stdcell.v" "$kit_cells/sg13g2_udp.v" > "$work/models_iverilog.log" 2>&1 \
  || fail "the cell model testbench does not compile, see $work/models_iverilog.log"
vvp -N "$work/models_tb.vvp" > "$work/models_sim.log" 2>&1
grep -E '^step ' "$work/models_sim.log"
grep -qx 'models: 20000 steps, 0 mismatches' "$work/models_sim.log" \
  || fail "the cell models differ from the kit's Verilog, see $work/models_sim.log"
echo "cells: flop, scan flop, latch and clock gate models agree with the kit's Verilog over 20000 steps"

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Every cell gets its function, and each SRAM macro is cut out by instance
# name. Its outputs become inputs shared by both netlists and its inputs
# become compared outputs, so the proof holds for any memory contents.
# The flops behind each clock gate are moved to the gate's input clock with
# the gate's latch as their enable (formalff -declockgate). Once clocks are
# sampled that changes no behaviour, and without it register correspondence
# can't match a newly gated flop with its free-running twin in the release.
cat > "$work/equiv.ys" <<SCRIPT
read_liberty -ignore_miss_func $cells
read_verilog $work/sg13g2_slgcp_1.v
read_liberty -lib $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
proc
design -stash cells

design -load cells
read_verilog $reference
hierarchy -check -top rfix
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
select -assert-count 5 rfix/t:RM_IHPSG13_*
expose -evert rfix/t:RM_IHPSG13_*
select -assert-none rfix/c:* rfix/t:\$* %d
check -assert rfix
opt_clean
rename rfix gold
design -stash gold

design -load cells
read_verilog $current
hierarchy -check -top rfix
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
select -assert-count 5 rfix/t:RM_IHPSG13_*
expose -evert rfix/t:RM_IHPSG13_*
select -assert-none rfix/c:* rfix/t:\$* %d
check -assert rfix
opt_clean
rename rfix gate
design -copy-from gold -as gold gold

tee -q -o $work/netlists.stat stat gold gate
tee -q -o $work/inputs.stat stat gate/i:*
tee -q -o $work/outputs.stat stat gate/o:*
miter -equiv -flatten gold gate miter
hierarchy -top miter
delete t:\$scopeinfo

formalff -declockgate
clk2fflogic
setundef -init -zero
techmap
opt -fast
aigmap
opt_clean
write_aiger $work/miter.aig
SCRIPT
TMPDIR=/tmp timeout 900 yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
  || fail "yosys could not build the miter, see $work/equiv.log"

registers() {
  awk -v module="$1" '
    /^=== /                         { inside = ($2 == module) }
    inside && $2 ~ /^\$_DFF_/       { flops += $1 }
    inside && tolower($2) ~ /latch/ { latches += $1 }
    END { printf "%d flops and %d latches", flops, latches }
  ' "$work/netlists.stat"
}
bits() {
  awk '$2 == "wire" && $3 == "bits" { print $1; exit }' "$1"
}
echo "registers with a load: release $(registers gold), current $(registers gate)"
gates=$(cat "$reference" "$current" | grep -cE '^\s*sg13g2_slgcp_[0-9]+\s')
echo "clock gates read as enables: $(grep -c '^replacing clock gate pattern' "$work/equiv.log") of $gates"
echo "miter: 5 SRAM macros cut in each netlist, $(bits "$work/inputs.stat") input bits shared, $(bits "$work/outputs.stat") output bits compared"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Both netlists start from the all-zero state. Every clock, including the
# gated ones, is sampled on one global step, so clocks may move in any order.
# Retiming, induction, interpolation and PDR are switched off, so the proof
# must close by register correspondence. That takes a minute at most, while
# on a netlist with a deep difference those engines gave no result in ten.
(cd "$work" && timeout 600 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -r -m -i -j -p") > "$work/dprove.log" 2>&1
status=$?
grep -E 'i/o =|^Output .* asserted|^Original miter|^Sequential cleanup|^Latch-corr|^Fraiging|^Networks are' "$work/dprove.log" \
  | sed -E 's/\x1b\[[0-9;]*m//g; s/^ */proof: /'
[ "$status" -eq 0 ] || fail "yosys-abc stopped with status $status, see $work/dprove.log"
grep -q '^Networks are not equivalent' "$work/dprove.log" \
  && fail "the netlists differ, see the counterexample in $work/dprove.log"
grep -q '^Networks are equivalent' "$work/dprove.log" \
  || fail "the miter was not proved, see $work/dprove.log"
echo "RELEASE EQUIVALENCE PASS"
