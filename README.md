# Multangular-RFIX

`rfix` is a time-frequency RFI excision and moment engine for the digital
receiver of a phased-array weather radar. It takes the 48 MS/s sample stream
of 16 beam-polarization channels over AXI4-Stream, transforms each 16-pulse
frame with a 16-point FFT, flags interference against a per-bin background,
masks flagged cells and their clusters, and reduces each 128-pulse dwell to a
128-bit record of power, lag-one autocorrelation and kept-cell count. The
block is hardened flat on IHP SG13G2 at 120 MHz with five SRAMs.

![Routed layout of rfix16 by unit: input SRAM on the west edge, tile pair A north, pair B south, keep-out north-east](runs/routed_release13_rfix16.png)

The picture is the routed layout of `rfix16` in run rfix16-route-12 of the
release run of 1.3 (`runs/release.rst`), with its cells coloured by unit:
register file red, butterfly blue, window green, power stage orange,
detector pink, accumulator teal, record output salmon, SRAMs hatched.
`rfix`'s layout from route-16 is `runs/routed_release13_rfix.png`.

The block is built as two levels from one RTL and one flow, with the same
ports, clocks, modes, budgets, pin sides and layers, so their views are
alternatives for one slot (Section 1.2 of the specification). ECO 1 adds a
metal-only revision of each, in which the core reset leaves excision off
(configuration `0x60A0` in place of `0x70A0`) until the host has written a
configuration (Section 10 of the specification).

| Level | Built from | `LANES` | Outline (um) | Records | Channels | Reset configuration | State |
|-------|------------|---------|--------------|---------|----------|---------------------|-------|
| `rfix` | RTL | 1 | 1802.88 x 1202.04 | one per 384 cycles | 13 of 16 | `0x70A0` | signed off, releases 1.0 to 1.3 |
| `rfix16` | RTL | 2 | 1888.32 x 1258.74 | one per 256 cycles | 16 of 16 | `0x70A0` | signed off, releases 1.1 to 1.3 |
| `rfix_eco1` | ECO 1 on `rfix` | 1 | 1802.88 x 1202.04 | one per 384 cycles | 13 of 16 | `0x60A0` | signed off, releases 1.2 and 1.3 |
| `rfix16_eco1` | ECO 1 on `rfix16` | 2 | 1888.32 x 1258.74 | one per 256 cycles | 16 of 16 | `0x60A0` | signed off, releases 1.2 and 1.3 |

## Targets and results

The table gives each target of the specification against the release run
of 1.3: `make signoff LEVEL_CORES=7 SIGNOFF_FLAGS=--record` from a fresh
clone of commit c9db94c in an empty build folder, which built all four
levels in two lanes in 2 hours 50 minutes, seven threads a lane. Its runs are
route-16 (`rfix`), rfix16-route-12 (`rfix16`), rfix-eco1-5 (`rfix_eco1`)
and rfix16-eco1-5 (`rfix16_eco1`). All four gave SIGNOFF PASS, and every
one of the project's own checks passed with its damaged input failing, so
all four levels are signed off at their targets. The release bars
(`signoff run signoff/LEVEL.toml --release`) on the same build passed at
all four levels, and `make views` read back the views of all four
(`runs/release.rst`). Release 1.3 is the commit whose message begins
"Release 1.3"; release 1.2 is commit 793dcf4, and releases 1.1 and 1.0 are
the commits whose messages begin "Release 1.1" and "Release 1.0". Each
stays buildable from its own commit. The present flow inputs and
top-level bench, whose core resets span the core reset's minimum length,
were built again by `make signoff` from a fresh clone of commit c5696ce:
SIGNOFF PASS at all four levels with every own check passing, the release
bars passing and the views read back (route-18, rfix16-route-14,
rfix-eco1-7 and rfix16-eco1-7, `runs/ring_reset.rst`). Sign-off's recorded
figures equal those of the table but for the workload power of `rfix16`,
`rfix_eco1` and `rfix16_eco1`, each 0.0001 mW lower in the fourth decimal
place (50.8682, 40.3565 and 49.6328 mW), the same figures when rounded.

| Target | Specification | `rfix` | `rfix16` | `rfix_eco1` | `rfix16_eco1` |
|--------|---------------|--------|----------|-------------|---------------|
| Core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 | +0.143 ns | +0.282 ns | +0.143 ns | +0.282 ns |
| Hold, fast and slow corners | >= 0 with 0.05 ns uncertainty | +0.041 ns (fast), +0.190 ns (slow) | +0.030 ns (fast), +0.103 ns (slow) | +0.041 ns, +0.190 ns | +0.030 ns, +0.103 ns |
| Port budgets and skew at port registers | as the limits | met; port skew 0.183 ns | met; port skew 0.204 ns | met; port skew 0.183 ns | met; port skew 0.204 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner | 0 pins over, data slew 1.0 ns | 0 pins over | 0 pins over |
| Throughput | 384 cycles per record at one lane, 256 at two | 384.00 on the workload run | 256.00 | 384.00 | 256.00 |
| Power on the workload, typical corner | at most 48.98 mW (`rfix`, `rfix_eco1`) and 56.03 mW (`rfix16`, `rfix16_eco1`) | 40.97 mW (54.43 in 1.2) | 50.87 mW (62.26 in 1.2) | 40.36 mW (53.78 in 1.2) | 49.63 mW (60.99 in 1.2) |
| Power by group: clock, sequential, combinational, macro | reported | 9.76, 18.63, 9.52, 3.07 mW (1.2: 20.22, 21.70, 9.44, 3.07) | 12.58, 20.86, 11.41, 6.02 mW (1.2: 21.02, 23.84, 11.37, 6.02) | 9.69, 18.41, 9.31, 2.95 mW | 12.41, 20.48, 11.06, 5.69 mW |
| Size | about 31,000 placed cells (plan); 54,000 synthesized at two lanes | 50,214 synthesized, 57,568 placed (fill aside) | 54,352 synthesized, 65,340 placed | the placed cells of `rfix` (50,209 in the copy's synthesis) | the placed cells of `rfix16` (54,347 in the copy's synthesis) |
| Outline | 3:2 at 53%, frozen | 1802.88 x 1202.04 um; 52.7% by the layout check, 51.3% by sign-off | 1888.32 x 1258.74 um; 52.2% by the layout check, 50.9% by sign-off | as `rfix` | as `rfix16` |
| Metal-only ECO | no cell added, removed, moved or resized; nets rerouted from the trial | | | 0 cells changed; 4 nets rerouted (bound 4); frozen check 7 of 7 | the same |
| Keep-out | north-east square, die height / 5 | no rows, cells, macros, wires or pins | the same | the same | the same |
| Pins | samples west, records east, ring and scan south, as released | as specified; pin table unchanged from 1.2 (`views-pins-check`) | the same | abstract equal to `rfix`'s | abstract equal to `rfix16`'s |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified | as specified | as specified, TopMetal1 unchanged | the same |
| Static IR drop | 3% per rail | 0.040% worst rail | 0.037% worst rail | 0.039% | 0.037% |
| DRC and LVS | no marker, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Register file | one cycle to operand register, six to write-back | box 596.2 x 574.6 um; read slack +1.989 ns, write slack +0.748 ns | box 600.0 x 578.3 um; read slack +4.154 ns, write slack +2.075 ns | as `rfix` | as `rfix16` |
| FFT stages | no stall between stages | 0 wait cycles on RTL and both netlists | the same | the same, on the patched RTL | the same, on the patched RTL |
| Scan | eight chains, 0 to 6 balanced, 7 on `ring_clk` | 695 or 696 flops in chains 0 to 6, 68 in chain 7; shift simulation passes | 745 or 746 flops in chains 0 to 6, 68 in chain 7; passes | passes | passes |
| Clock tree | fanout 8, skew about 0.4 ns, SRAMs about 0.5 ns early | skew 0.368 ns at slow (0.348 ns by sign-off), least SRAM lead 0.447 ns | skew 0.398 ns at slow (0.384 ns by sign-off), least SRAM lead 0.463 ns | as `rfix` | as `rfix16` |
| Bench | bit-exact against the model | 12 of 12 runs on RTL and both netlists | the same | 12 of 12 of the patched bench | the same |
| Coverage | 90% lines and branches | 98.8% lines, 98.1% branches | 99.0% lines, 98.4% branches | 98.8%, 98.1% | 99.0%, 98.4% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 |

Skew and SRAM leads are the project's clock report on the final extraction,
and port skew is sign-off's worst over modes and corners. Power is
sign-off's power check: the locked bench's workload on the final netlist,
typical corner, functional mode, extracted parasitics. The ECO levels'
power comes from the patched bench's workload run, which writes its
configuration over the ring before the traffic starts. The figures of
release 1.2 in brackets are those of its release run (route-12,
rfix16-route-8, rfix-eco1-3, rfix16-eco1-3); its other figures are in
`doc/release.rst` and `runs/signoff.csv`'s history. Release 1.0's `rfix`
was route-9 (setup +0.079 ns, hold +0.034 ns).

## Status

Release 1.3, the power recovery, lowered the workload power by 24.7% at
`rfix` and 18.3% at `rfix16` against release 1.2, at the same function,
clock, outlines and pins. It adds 14 clock gates on the load enables of
753 registers that hold on most cycles, each through `rfix_clock_gate`
with `scan_en` on its test enable and with its load enable kept on the
registers, and builds a lighter clock tree at both levels: `sg13g2_buf_4`
leaves, no dummy loads, and `rfix16`'s method of release 1.1 at `rfix`
(specification, Section 11). The breakdown, the fixes and the screen after
the clock tree are in `runs/power.rst`. Each level's synthesized netlist is
proved equal to release 1.2's with the gates read as their load enables
(`make release-equiv`). The pins are frozen at release 1.2's positions
(`flow/levels/LEVEL_pins.tcl`). After the ECO rounds, `rfix`'s ECO stage
routes one named net again (`RFIX_REROUTE_NETS`, `runs/eco.rst`,
Section 8), whose 5 nm off-track Metal2 leg broke the kit's rule M2.b in
the fourth release run of 1.3 (route-15), a rule that the detailed router
does not check.

The core reset must span at least four rising `clk` edges and three rising
`ring_clk` edges, 150 ns at the 50 ns ring clock (specification,
Section 8.2). A shorter one could let the ring copy its status word as a
second capture after the reset reloaded it. The unit bench
`tb_config_ring_reset` sweeps the ring phase and the moment of such a reset
and fails at the former 4 `clk` cycles. The top-level bench holds `rst_n`
over at least three `ring_clk` edges in every core reset and at power-up,
so sign-off runs each core reset at the minimum length on the RTL and both
netlists (`runs/ring_reset.rst`).

The RTL of release 1.3, both outlines and the pins are frozen, and nothing
is listed in `signoff/pending`. `rfix16`'s settings beyond `rfix`'s are held in
`flow/levels/rfix16.mk` and described in Section 9.10 of the
specification: balanced reset trees, a data slew limit of 1.0 ns, repair
buffers moved back into the register file's region, a pin band below pair A
with rows and the rows beneath the SRAMs cut for well spacing, clock
repeaters every 400 um on a clock wire estimate fitted to the routed
extraction, a skew floor of 0.32 ns, measured SRAM taps and clock nets split
to the fanout limit.

The flow runs every stage to GDS: synthesis, floorplan, scan replacement,
power grid, the register file's placement plan, placement with the scan
chains stitched by location, the clock tree with early SRAM clocks, global
and detailed routing on Metal2 to Metal5 with antenna repair, fill cells
without decap, and GDS. The ECO stage then repairs the routed database in
rounds on an extraction made as sign-off makes it, routes only the
changed nets again (`runs/eco.rst`, `runs/rfix16_hold.rst`), and last
routes again the nets that the level names in `RFIX_REROUTE_NETS`
(`runs/eco.rst`, Section 8). Each block is
one flat level, so sign-off's timing is already flat timing.

ECO 1 leaves the RTL and every script of the base levels as they are. Its
patch (`eco/eco1/eco1.patch`) changes the RTL default, the model, the bench
and the vectors in a copy of the checkout (`build/eco1/src`), and its
script reconnects four pins around `u_config_ring.pending[12]` on each base
level's final database, with no cell added, removed, moved or resized. The
three changed nets are routed with every other net held as fixed wiring,
because routing on the whole database moved 153 other nets at `rfix16` and
broke the antenna rule on one at `rfix` in the trial (`runs/eco1.rst`,
`runs/eco1_bench.rst`). The patched bench fails on release 1.1's netlists,
where excision is on after reset, and passes on the ECO levels' netlists.

These points stay open without a failing check:

- At `rfix16`, five late free-running clock nets found no tap nearer the
  root before the skew floor, so the floor put a buffer in front of 2,193
  registers, about 3 mW at the screen (`runs/power.rst`). A tap one floor
  stage early was not tried.
- The least SRAM lead is 0.447 ns at `rfix` and 0.463 ns at `rfix16`,
  against the plan's about 0.5 ns; `rfix`'s is 0.003 ns outside the taps'
  tolerance of 0.05 ns.
- `RFIX_REROUTE_NETS` names a net of `rfix`'s present netlist. A changed
  netlist stops the stage until the list is taken again from sign-off's
  DRC report, and the ECO stage's incremental routing of that net also
  moved the wiring of 90 other nets, the clock roots among them
  (`runs/release.rst`).
- The sweep that shows the status copy across a core reset runs on the
  RTL in zero-delay simulation, and sign-off's crossing check does not
  follow a reset of one domain through the handshake
  (`runs/ring_reset.rst`).
- One compare point of `rtl` (`u_window.coefficient_code_q[10]`) rests on
  random cycles at both levels.
- Five mutants of `rfix` and six of `rfix16` survive the default draw, none
  visible at the ports (`runs/mutants.rst`).
- The no-stall simulation of `rfix16`'s netlists starts
  `u_accumulator.kept_count` at 0 at its first clock edge, because at two
  lanes four-state simulation cannot clear it (`tb/nostall/start.txt`).
- The blocks have no metal or active fill, which the chip adds inside its
  seal ring, and the kit's extra DRC rules were not run (sign-off's note
  for designs of over 10,000 cells).
- No chip-level flow has read the hand-off views yet.
- The ECO levels carry their base levels' open points above, since their
  cells and clock tree are the base levels'.

## Repository

| Folder      | Contents |
|-------------|----------|
| `doc/`      | specification, interface, design review table, floorplan, FFT schedule, closing report on the known risks and the size, integration notes |
| `rtl/`      | SystemVerilog of the block, one module per file |
| `designs/`  | design JSON of `rfix16` (that of `rfix` is `design.json`) |
| `eco/`      | ECO 1: the patch of RTL, model, bench and vectors, the ECO levels' design JSONs, the metal-only ECO scripts and their make targets |
| `model/`    | bit-exact reference model, FFT schedule generator and checker, vector generator |
| `tests/`    | vectors written by the model, damaged inputs for the project's checks (`cases/`) |
| `tb/`       | top-level bench, FFT engine bench, unit benches, four-state reset check, scan shift simulation |
| `flow/`     | constraints by mode, OpenROAD-flow-scripts settings and the settings of each level (`levels/`), hooks, floorplan generator, ECO, own checks, release equivalence proof |
| `signoff/`  | sign-off configuration of each level, the specification's limits, open items |
| `runs/`     | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Python 3.11
or later, Verilator 5, Icarus Verilog 13, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, KLayout with
its Python module (`$PYTHON_EXE`), git and patch (which make the ECO's
patched copy), flock (util-linux, for the release proof's shared work
tree), and the IHP SG13G2 kit under `$PDK_ROOT`.
No Python package outside the standard library is needed.

## Use

The test command, which CI runs, is

    make test

It runs the model's checks, the FFT engine bench and the unit benches once,
and applies the ECO 1 patch to a copy of the checkout (`make eco1-src`,
which fails if the patch does not apply, with a damaged patch that must
fail, and the patched model's check of the patched vectors). Then for both
levels side by side, each on seven threads: the four-state reset check, the
top-level bench with its mutants and coverage through `signoff`, the flow
through global placement with its constraint checks and their damaged case,
`signoff run --early` on the placed database, the floorplan check on the
legalized placement with its damaged case, the ECO 1 script's queries
around `u_config_ring.pending[12]` on the floorplan database with their
damaged case (`make eco1-queries eco1-queries-damaged`), and for the
level's ECO 1 level the patched bench with its mutants and coverage on the
copy's RTL (`make eco1-function`) and `signoff run --early` on the copy's
resynthesized netlist (`make eco1-early`). Last,
for both levels side by side on two threads each, it proves the level's
synthesized netlist equivalent to release 1.2's (`make release-equiv`),
shows the proof fail on a damaged netlist (`make release-equiv-damaged`)
and pass on release 1.2's netlist with one register group moved behind a
new clock gate (`make release-equiv-gated`).

Every flow and check target takes `LEVEL=rfix` (the default) or
`LEVEL=rfix16`, with the level's settings in `flow/levels/` and its build
folder (`build/flow` or `build/flow16`). Stage targets are `make synth`,
`make floorplan`, `make place`, `make cts`, `make groute`, `make route`,
`make final`, `make eco` and `make views-level`. The ECO 1 targets take the
base level in `LEVEL`: `make eco1-synth` (the patched copy synthesized with
the frozen settings), `make eco1` (the metal-only ECO on the base level's
final database, written as variant `eco1`), `make eco1-nets` (reconnected
and moved nets with their slack before and after), `make eco1-views` and
`make eco1-signoff-level`. `make views` builds and reads back the views of
all four levels, and checks that each ECO level's abstract equals its base
level's. `make power-screen ODB=DATABASE NAME=LABEL [BASE=LABEL]` runs the
locked bench's workload on a stage database's netlist and gives its power
by group and unit with estimated parasitics, and `flow/power_breakdown.py`
splits sign-off's power of a final database by group, unit, clock root and
register (`runs/power.rst`).

    make signoff

builds all four levels from a clean checkout in two lanes side by side, one
for each base level, each on seven threads (`LEVEL_CORES=7`), with its logs
in `build/logs/`. A lane builds its base level's every stage to GDS, then the
ECO stage and the hand-off views (GDS, abstract LEF, Liberty at the slow and
fast corners, netlists with and without physical cells, SPEF at both corners
and the SDC of each mode). It then runs the whole `signoff run
signoff/LEVEL.toml` on the ECO stage's database and the project's own
checks, while the patched copy is synthesized and ECO 1 is made on that
database with its views (three threads). Last it runs `signoff run
signoff/LEVEL_eco1.toml` on the ECO 1 database and the same own checks on
it. The own checks, each with its damaged input, are the four-state reset
check (`reset-x`), the scan shift simulation through every chain of the
final netlist (`scan-sim`), the FFT no-stall simulation on the RTL and both
netlists (`nostall`), the clock report of latency, skew and clock-pin slew
at three corners in both modes (`clock-report`), the layout check of
utilization, keep-out, pin sides, macro orientation, channels, routing
layers and TopMetal2 in the GDS (`layout-check`), the register file's
bounding box, slack and cell types (`regfile-report`), the read-back check
of the views against the RTL's ports (`views-check`), the pin table of the
views against the integration notes (`views-pins-check`) and the grouping of
failing paths by unit and cause (`triage`). An ECO level runs the first
three in the patched copy, on its bench and RTL, and adds the comparison of
its abstract with its base level's (`eco1-lef-check`). All four levels took
2 hours 50 minutes in the release run of 1.3.
`make LEVEL=rfix16 signoff-level` runs one base level alone. The thread
counts are part of the result: global placement of `rfix` diverged
(GPL-0304) on four threads in a trial of CI, so CI and `make signoff` keep
seven threads a level.
