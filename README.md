# Multangular-RFIX

`rfix` is a time-frequency RFI excision and moment engine for the digital
receiver of a phased-array weather radar. It takes the 48 MS/s sample stream
of 16 beam-polarization channels over AXI4-Stream, transforms each 16-pulse
frame with a 16-point FFT, flags interference against a per-bin background,
masks flagged cells and their clusters, and reduces each 128-pulse dwell to a
128-bit record of power, lag-one autocorrelation and kept-cell count. The
block is hardened flat on IHP SG13G2 at 120 MHz with five SRAMs.

![Routed layout by unit: input SRAM on the west edge, tile pair A north, pair B south, keep-out north-east](runs/routed_frozen.png)

The picture is the routed layout of run route-7 at the frozen outline
(`runs/runs.rst`, `runs/frozen_pass.rst`), with its cells coloured by unit:
register file red, butterfly blue, window green, power stage orange,
detector pink, accumulator teal, record output salmon, SRAMs hatched.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. The design is not signed off:
the last `make signoff` (route-7) ended in SIGNOFF FAIL, where drc and
record failed only on open rows that had no miss left under them. Those rows
are now removed, and the run has not been repeated since. Its remaining
misses are setup slack, slew and capacitance, the register check of `rtl`
and the throughput goal, and `signoff/pending` lists each with its figure.

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Core clock, slow corner with OCV | 8.333 ns, setup slack >= 0 | -0.604 ns, 19 of 9717 endpoints, TNS -5.06 ns (register file write select) | route-7 |
| Hold, slow and fast corners | >= 0 with 0.05 ns uncertainty | +0.027 ns (fast), +0.111 ns (slow) | route-7 |
| Port budgets and skew at port registers | as the limits | met; port skew 0.131 ns | route-7 |
| Slew, capacitance, fanout | Liberty and SDC limits | 16 slew and 7 capacitance pins over at the slow corner | route-7 |
| Throughput | one record per 256 cycles | 392 cycles at `LANES = 1` (256.00 at `LANES = 2`) | bench workload |
| Planned size | about 31,000 placed cells | 49,749 after synthesis, 57,618 placed (fill aside) | route-7 |
| Outline | 3:2 at 53% utilization, frozen at RTL freeze | 1802.88 x 1202.04 um, 52.9% of the core less the keep-out | route-7 |
| Keep-out | north-east square, die height / 5 | 240.48 x 241.92 um, no rows, cells, macros, wires or pins | route-7 (layout check) |
| Pins | samples west, records east, ring and scan south | as specified | route-7 (layout check) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified; no TopMetal2 shape in the GDS | route-7 (layout check, sign-off routing) |
| Static IR drop | 3% per rail | 0.056% worst rail, feeds on all TopMetal1 straps | route-7 |
| DRC and LVS | no marker, no waiver | DRC 0 markers, LVS clean | route-7 |
| Register file | one cycle to operand register, six to write-back | as specified; box 1031.0 x 570.8 um, write slack +0.01 ns and read slack +1.12 ns on the flow's nominal extraction (sign-off's worst write path -0.604 ns) | route-7 (register file report) |
| Scan | eight chains, 0 to 6 balanced, 7 on `ring_clk` | 667 or 668 flops in chains 0 to 6, 68 in chain 7; shift simulation passes | route-7 (scan shift simulation) |
| Clock tree | fanout 8, SRAMs early (about 0.5 ns) | clock-pin slew 88 ps at typical, skew 0.380 ns; SRAM leads 0.25 to 0.48 ns at the slow corner (tree step) | route-7 |
| Bench | bit-exact against the model | 12 of 12 runs pass, on RTL and on both netlists | route-7 |
| Coverage | 90% lines and branches | 99.8% lines, 98.7% branches | route-7 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | route-7 |
| Power | reported | 55.2 mW on the workload at typical | route-7 |

## Status

The RTL is frozen. The outline is frozen at 1802.88 x 1202.04 um, the size
at which the routed design of run route-4 fills 53% of the core less the
keep-out (Section 9.1 of the specification). From now on an RTL change needs
a reason from a report, a review or a failing test.

The flow runs every stage to GDS: synthesis, floorplan, scan replacement,
power grid, placement with the scan chains stitched by location, the clock
tree with early SRAM clocks, global and detailed routing on Metal2 to Metal5
with antenna repair, fill cells without decap, and GDS. An ECO stage
(`make eco`) repairs the routed database on its extracted parasitics and
writes a flow variant; it was run on route-4 and is not yet part of
`make signoff`. `LANES` is 1, since the trial synthesis came out far above
the planned size (`runs/trial_synthesis.rst`), so the throughput target is
missed and listed. The block is one flat level, so sign-off's timing is
already flat timing and no separate flat run is needed.

## Repository

| Folder      | Contents |
|-------------|----------|
| `doc/`      | specification, interface, design review table, floorplan, FFT schedule |
| `rtl/`      | SystemVerilog of the block, one module per file |
| `model/`    | bit-exact reference model, FFT schedule generator and checker, vector generator |
| `tests/`    | vectors written by the model, damaged inputs for the project's checks (`cases/`) |
| `tb/`       | top-level bench, FFT engine bench, unit benches, four-state reset check, scan shift simulation |
| `flow/`     | constraints by mode, OpenROAD-flow-scripts settings, hooks, floorplan generator, ECO, own checks |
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

It runs the model's checks, the FFT engine bench, the unit benches, the
four-state reset check, the top-level bench with its mutants and coverage
through `signoff`, the flow through global placement with its constraint
checks, `signoff run --early` on the placed database and the floorplan check
with its damaged case. Stage targets are `make synth`, `make floorplan`,
`make place`, `make cts`, `make groute`, `make route`, `make final` and
`make eco`.

    make signoff

builds every stage to GDS from a clean checkout, runs the whole
`signoff run signoff/rfix.toml` and then the project's own checks, each with
its damaged input: the four-state reset check (`reset-x`), the scan shift
simulation through every chain of the final netlist (`scan-sim`), the clock
report of latency, skew and clock-pin slew at three corners in both modes
(`clock-report`), the layout check of utilization, keep-out, pin sides,
macro orientation, channels, routing layers and TopMetal2 in the GDS
(`layout-check`), and the register file's bounding box and slack
(`regfile-report`). It takes about an hour and a half on ten threads.
