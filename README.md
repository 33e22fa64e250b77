# Multangular-RFIX

`rfix` is a time-frequency RFI excision and moment engine for the digital
receiver of a phased-array weather radar. It takes the 48 MS/s sample stream
of 16 beam-polarization channels over AXI4-Stream, transforms each 16-pulse
frame with a 16-point FFT, flags interference against a per-bin background,
masks flagged cells and their clusters, and reduces each 128-pulse dwell to a
128-bit record of power, lag-one autocorrelation and kept-cell count. The
block is hardened flat on IHP SG13G2 at 120 MHz with five SRAMs.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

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
