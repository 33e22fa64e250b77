# Multangular-RFIX

`rfix` is a time-frequency RFI excision and moment engine for the digital
receiver of a phased-array weather radar. It takes the 48 MS/s sample stream
of 16 beam-polarization channels over AXI4-Stream, transforms each 16-pulse
frame with a 16-point FFT, flags interference against a per-bin background,
masks flagged cells and their clusters, and reduces each 128-pulse dwell to a
128-bit record of power, lag-one autocorrelation and kept-cell count. The
block is hardened flat on IHP SG13G2 at 120 MHz with five SRAMs.

![Routed layout by unit: input SRAM on the west edge, tile pair A north, pair B south, keep-out north-east](runs/routed_closure.png)

The picture is the routed layout of run route-9 at the frozen outline
(`runs/runs.rst`, `runs/closure_pass.rst`), with its cells coloured by unit:
register file red, butterfly blue, window green, power stage orange,
detector pink, accumulator teal, record output salmon, SRAMs hatched.

The block is built as two levels from one RTL and one flow, with the same
ports, clocks, modes, budgets, pin sides and layers, so their views are
alternatives for one slot (Section 1.2 of the specification).

| Level | `LANES` | Records | Channels | State |
|-------|---------|---------|----------|-------|
| `rfix` | 1 | one per 384 cycles | 13 of 16 | release 1.0, signed off |
| `rfix16` | 2 | one per 256 cycles | 16 of 16 | first full pass, not signed off |

## Targets and results of rfix

The table gives each target of the specification against run route-9,
which is `make signoff` from a fresh clone of commit 21afb9d in an empty
build folder (flow inputs unchanged since). Its verdict is SIGNOFF PASS,
and every one of the project's own checks passed, so the block is signed off
at its targets. The release run (`signoff run signoff/rfix.toml --release`)
on the same build also gave SIGNOFF PASS (`runs/release.rst`). Run
route-10 rebuilt `rfix` from a fresh clone after the second level was added
and gave route-9's databases byte for byte and the same sign-off figures,
and `make rfix-unchanged` proves its synthesized netlist equivalent to
release 1.0's (`runs/rfix_unchanged.rst`).

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 | +0.079 ns, 0 failing endpoints | route-9 |
| Hold, slow and fast corners | >= 0 with 0.05 ns uncertainty | +0.034 ns (fast), +0.110 ns (slow) | route-9 |
| Port budgets and skew at port registers | as the limits | met; port skew 0.134 ns on `clk` at the slow corner | route-9 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner | route-9 |
| Throughput | one record per 384 cycles at one lane | 384.00 cycles per record on the workload run | route-9 (bench) |
| Planned size | about 31,000 placed cells | 49,951 after synthesis, 58,048 placed (fill aside); corrected plan about 58,000 (closing report, Section 6) | route-9 |
| Outline | 3:2 at 53% utilization, frozen at RTL freeze | 1802.88 x 1202.04 um (2,167,134 um2), 52.5% by sign-off's count | route-9 |
| Keep-out | north-east square, die height / 5 | 240.48 x 241.92 um, no rows, cells, macros, wires or pins | route-9 (layout check) |
| Pins | samples west, records east, ring and scan south | as specified | route-9 (layout check, views check) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified; no TopMetal2 shape in the GDS | route-9 (layout check, sign-off routing) |
| Static IR drop | 3% per rail | 0.048% worst rail, feeds on all TopMetal1 straps | route-9 |
| DRC and LVS | no marker, no waiver | DRC 0 markers, LVS clean | route-9 |
| Register file | one cycle to operand register, six to write-back | box 601.0 x 578.3 um; read slack +1.795 ns, write slack +0.807 ns on the slow-corner extraction; only standard-cell flops, clock gates and logic | route-9 (register file report) |
| FFT stages | no stall between stages | 0 wait cycles, read to write-back 6 cycles, on RTL and both netlists | route-9 (no-stall simulation) |
| Scan | eight chains, 0 to 6 balanced, 7 on `ring_clk` | 695 or 696 flops in chains 0 to 6, 68 in chain 7; shift simulation passes | route-9 (scan shift simulation) |
| Clock tree | fanout 8, SRAMs early (about 0.5 ns) | clock-pin slew 62 ps at typical, skew 0.464 ns at slow; SRAM leads 0.27 to 0.49 ns at the slow corner (tree step) | route-9 |
| Bench | bit-exact against the model | 12 of 12 runs pass, on RTL and on both netlists | route-9 |
| Coverage | 90% lines and branches | 98.8% lines, 98.1% branches | route-9 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | route-9 |
| Power | reported | 54.5 mW on the workload at typical | route-9 |

## Targets and results of rfix16

The table gives the same targets for the two-lane level against its first
full pass, run rfix16-route-5: `make LEVEL=rfix16 signoff-level` from a
fresh clone of commit e287731 in an empty build folder, at the placed
trial's outline of 1836.96 x 1224.72 um (`runs/rfix16_first_pass.rst`).
Its verdict is SIGNOFF FAIL, with hold at the fast corner, the `rtl` check
and the missing record rows open, so `rfix16` is not signed off.

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 | +0.594 ns | rfix16-route-5 |
| Hold, slow and fast corners | >= 0 with 0.05 ns uncertainty | -0.013 ns at fast on 4 register file scan pins (open), +0.159 ns at slow | rfix16-route-5 |
| Port budgets and skew at port registers | as the limits | met; port skew 0.236 ns | rfix16-route-5 |
| Slew, capacitance, fanout | Liberty and SDC limits, data slew 1.0 ns | 0 pins over at every corner | rfix16-route-5 |
| Throughput | one record per 256 cycles at two lanes | 256.00 cycles per record on the workload run | rfix16-route-5 (bench) |
| Size | about 54,000 synthesized (plan, Section 12.2) | 54,471 after synthesis, 65,784 routed (fill aside) | rfix16-route-5 |
| Outline | 3:2 at 53%, frozen from the routed design | ran at 1836.96 x 1224.72 um (56.0% by the plan's count); frozen at 1888.32 x 1258.74 um | rfix16-route-5 |
| Static IR drop | 3% per rail | 0.066% worst rail | rfix16-route-5 |
| DRC and LVS | no marker, no waiver | DRC 0 markers, LVS clean | rfix16-route-5 |
| Clock tree | fanout 8, skew about 0.4 ns | skew 0.412 ns by sign-off, 0.438 ns by the clock report at slow; mean insertion 1.67 ns at slow; clock-pin slew 85 ps at typical | rfix16-route-5 |
| Bench | bit-exact against the model | 12 of 12 runs pass, on RTL and on both netlists | rfix16-route-5 |
| Coverage | 90% lines and branches | 99.0% lines, 98.4% branches | rfix16-route-5 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | rfix16-route-5 |
| Power | reported | 63.1 mW on the workload at typical | rfix16-route-5 |

The project's own checks all passed on route-5 with their damaged cases
failing, except the layout check. Its utilization of 56.0% belongs to the
first outline, and the chain-tail fault that it also reported was the
check's own, fixed after route-5's commit (`runs/rfix16_first_pass.rst`).
The register file report gave a box of 583.7 x 578.3 um with read slack
+3.968 ns and write slack +2.312 ns, the no-stall simulation 0 wait cycles
on the RTL and both netlists, and the clock report a skew of 0.438 ns at the
slow corner.

## Status

Both levels build from the same RTL, flow and checks. `rfix`'s flow inputs
are those of route-9 in effect: every setting that `rfix16` adds is held in
`flow/levels/rfix16.mk` and is absent at `rfix`.

### rfix

The RTL is frozen. The outline is frozen at 1802.88 x 1202.04 um, the size
at which the routed design of run route-4 fills 53% of the core less the
keep-out (Section 9.1 of the specification). RTL changes after the freeze
each came from a report, and the design review's Section 3 lists them.

The flow runs every stage to GDS: synthesis, floorplan, scan replacement,
power grid, the register file's placement plan, placement with the scan
chains stitched by location, the clock tree with early SRAM clocks, global
and detailed routing on Metal2 to Metal5 with antenna repair, fill cells
without decap, and GDS. Its estimates use the routed extraction's layer
values and sign-off's corner scale, and its final report reads an
extraction made as sign-off makes it (`runs/correlation.rst`). The ECO
stage then repairs the routed database in rounds on that extraction and
routes only the changed nets again (`runs/eco.rst`). The block is one flat
level, so sign-off's timing is already flat timing and no separate flat run
is needed.

Nothing of `rfix` is listed in `signoff/pending`. These points stay open
without a failing check, and the run records give their figures:

- Clock skew on `clk` rose from 0.380 to 0.464 ns at the slow corner with the
  register file's placement plan, although timing passes with it
  (`runs/closure_pass.rst`, Section 3).
- One compare point of the `rtl` check (`u_window.coefficient_code_q[10]`)
  rests on random cycles rather than a proof.
- Five mutants survive the default draw, none of them visible at the ports
  (`runs/mutants.rst`).
- The block has no metal or active fill, so the kit's density rules are left
  to the chip, which fills inside its seal ring. The kit's extra DRC rules
  were not run in the release run, as its note says for designs of over
  10,000 cells.
- No chip-level flow has read the hand-off views yet.

### rfix16

`rfix16` has passed its function runs and one full pass to GDS, the whole
sign-off in both modes and the project's own checks (`runs/rfix16_trial.rst`,
`runs/rfix16_flow.rst`, `runs/rfix16_first_pass.rst`). Its outline is now
frozen at 1888.32 x 1258.74 um from that pass, and closure follows at that
outline. Its settings beyond `rfix`'s are balanced reset trees, a data
transition limit of 1.0 ns, repair buffers of the register file's region
moved back beside their cells, a pin band below pair A with rows, clock
repeaters every 400 um, a skew floor of 0.38 ns and clock nets split to the
fanout limit (Section 9.10 of the specification). These items are open in
`signoff/pending` with their figures:

- hold at the fast corner, -0.013 ns on four scan data pins of the register
  file, where the ECO stage read +0.020 ns;
- the `rtl` check, with register differences from the RTL in the
  accumulator's product terms of lane part 0, while the bench passes on both
  netlists;
- the run record rows, which wait for a signed-off run at the frozen
  outline.

These stay open without a failing sign-off check:

- The clock skew of 0.412 ns at the slow corner (sign-off's figure) is just
  over the plan's 0.4 ns, and the SRAM leads are 0.2 to 0.3 ns against the
  planned 0.5 ns.
- The no-stall simulation of the netlists gives `u_accumulator.kept_count`
  a start value of 0 at its first clock edge, because at two lanes
  four-state simulation cannot clear it (`tb/nostall/start.txt`).
- Six mutants survive the default draw, none visible at the ports
  (`runs/mutants.rst`).

## Repository

| Folder      | Contents |
|-------------|----------|
| `doc/`      | specification, interface, design review table, floorplan, FFT schedule, closing report on the known risks and the size, integration notes |
| `rtl/`      | SystemVerilog of the block, one module per file |
| `designs/`  | design JSON of `rfix16` (that of `rfix` is `design.json`) |
| `model/`    | bit-exact reference model, FFT schedule generator and checker, vector generator |
| `tests/`    | vectors written by the model, damaged inputs for the project's checks (`cases/`) |
| `tb/`       | top-level bench, FFT engine bench, unit benches, four-state reset check, scan shift simulation |
| `flow/`     | constraints by mode, OpenROAD-flow-scripts settings and the settings of each level (`levels/`), hooks, floorplan generator, ECO, own checks, release equivalence proof |
| `signoff/`  | sign-off configuration, the specification's limits, open items |
| `runs/`     | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Python 3.11
or later, Verilator 5, Icarus Verilog 13, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, KLayout with
its Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit under `$PDK_ROOT`.
No Python package outside the standard library is needed.

## Use

The test command, which CI runs, is

    make test

It runs the model's checks, the FFT engine bench and the unit benches once,
then for both levels side by side, each on seven threads: the four-state
reset check, the top-level bench with its mutants and coverage through
`signoff`, the flow through global placement with its constraint checks
and their damaged case, `signoff run --early` on the placed database, and
the floorplan check with its damaged case. Last it proves `rfix`'s
synthesized netlist equivalent to release 1.0's, and shows the proof fail
on a damaged netlist (`make rfix-unchanged rfix-unchanged-damaged`).

Every flow and check target takes `LEVEL=rfix` (the default) or
`LEVEL=rfix16`, with the level's settings in `flow/levels/` and its build
folder (`build/flow` or `build/flow16`). Stage targets are `make synth`,
`make floorplan`, `make place`, `make cts`, `make groute`, `make route`,
`make final`, `make eco` and `make views`.

    make signoff

builds both levels side by side from a clean checkout, each on seven threads
(`LEVEL_CORES=7`), with its log in `build/logs/`. For each level it builds
every stage to GDS, then the ECO stage and the hand-off views (`make views`:
GDS, abstract LEF, Liberty at the slow and fast corners, netlists with and
without physical cells, SPEF at both corners and the SDC of each mode). It
runs the whole `signoff run signoff/LEVEL.toml` on the ECO stage's database
and then the project's own checks, each with its damaged input: the
four-state reset check (`reset-x`), the scan shift simulation through every
chain of the final netlist (`scan-sim`), the FFT no-stall simulation on the
RTL and both netlists (`nostall`), the clock report of latency, skew and
clock-pin slew at three corners in both modes (`clock-report`), the layout
check of utilization, keep-out, pin sides, macro orientation, channels,
routing layers and TopMetal2 in the GDS (`layout-check`), the register
file's bounding box, slack and cell types (`regfile-report`), the read-back
check of the views against the RTL's ports (`views-check`) and the grouping
of failing paths by unit and cause (`triage`). Both levels together took
1 hour 52 minutes in runs route-10 and rfix16-route-4. `make LEVEL=rfix16
signoff-level` runs one level alone. The thread counts are part of the
result: global placement of `rfix` diverged (GPL-0304) on four threads in a
trial of CI, so CI and `make signoff` keep seven threads a level.
