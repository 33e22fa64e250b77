# Multangular-RFIX

`rfix` is a time-frequency RFI excision and moment engine for the digital
receiver of a phased-array weather radar. It takes the 48 MS/s sample stream
of 16 beam-polarization channels over AXI4-Stream, transforms each 16-pulse
frame with a 16-point FFT, flags interference against a per-bin background,
masks flagged cells and their clusters, and reduces each 128-pulse dwell to a
128-bit record of power, lag-one autocorrelation and kept-cell count. The
block is hardened flat on IHP SG13G2 at 120 MHz with five SRAMs.

![Placed trial layout: input SRAM on the west edge, tile pair A north, pair B south, keep-out north-east](runs/placed_trial.png)

The picture is the trial placement (run trial-4 in `runs/runs.rst`).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that gave it. The design is not signed off: the
trial reached detailed placement, and routing and the full `signoff run` are
still to come (`signoff/pending` lists every open item).

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Core clock, slow corner with OCV | 8.333 ns, WNS >= 0 | WNS -0.04 ns, TNS -0.11 ns after placement, ideal clock | trial-4 |
| Placed WNS for the trial | no worse than -0.42 ns | -0.04 ns | trial-4 |
| Hold, slow and fast corners | >= 0 | -0.34 ns at the input SRAM before the tree; not yet repaired | trial-4 |
| Throughput | one record per 256 cycles | 392 cycles at `LANES = 1` (256.00 at `LANES = 2`) | bench workload |
| Planned size | about 31,000 placed cells | 49,638 after synthesis, 55,667 after placement | trial-2, trial-4 |
| Outline | 3:2 at 53% utilization | 1712.16 x 1141.56 um, 54.6% after placement | trial-4 |
| Keep-out | north-east square, die height / 5 | 228.48 x 230.58 um, empty (CI floorplan check) | trial-4 |
| Pins | samples west, records east, ring and scan south | as specified (CI floorplan check) | trial-4 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified (CI floorplan check) | trial-4 |
| Static IR drop | 3% per rail | 2.39% VDD, 0.90% VSS by the flow's own analysis, before the tree | trial-4 |
| Register file | one cycle to operand register, six to write-back | as specified; box 1110.7 x 593.5 um, write slack +0.85 ns, read slack +1.52 ns | trial-4 |
| Bench | bit-exact against the model | 12 of 12 runs pass | bench |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 (default draw) | `runs/mutants.rst` |


## Status

The RTL, the reference model, the benches, the constraints and the flow to
detailed placement are in place. `LANES` is 1, since the trial synthesis came
out far above the planned size (`runs/trial_synthesis.rst`), so the
throughput target is missed and listed. The design has not been routed, and
`signoff run` has been run only for its lock, design, bench and mutants
checks and as `--early` on the placed database. The scan chains are stitched
by the flow, but the scan shift simulation through them is not written yet.
Sign-off times the block flat, since the block is one level.

## Repository

| Folder      | Contents |
|-------------|----------|
| `doc/`      | specification, interface, design review table, floorplan |
| `rtl/`      | SystemVerilog of the block, one module per file |
| `model/`    | bit-exact reference model, FFT schedule generator and checker, vector generator |
| `tests/`    | vectors written by the model (`cases/`) |
| `tb/`       | top-level bench, FFT engine bench, unit benches, four-state reset check |
| `flow/`     | constraints by mode, OpenROAD-flow-scripts settings, hooks, floorplan generator |
| `signoff/`  | sign-off configuration, the specification's limits, open items |
| `runs/`     | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Python 3.11
or later, Verilator 5, Icarus Verilog 13, Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, and the IHP
SG13G2 kit under `$PDK_ROOT`. No Python package outside the standard library
is needed.

## Use

The test command, which CI runs, is

    make test

It runs the model's checks, the FFT engine bench, the unit benches, the
top-level bench with its mutants through `signoff`, the flow through global
placement with its constraint checks, `signoff run --early` on the placed
database and the floorplan check. Stage targets are `make synth`,
`make floorplan`, `make place`, `make cts`, `make route` and `make final`.
