..
   ----------------------------------------------------------------------------
   rfix16_trial.rst
   Trial synthesis, placement and outline of rfix16
   ----------------------------------------------------------------------------

================================
rfix16 trial and placed outline
================================

1 Function at two lanes
=======================

The two-lane path ran in the top-level testbench for the first time in run
rfix16-function, ``signoff run signoff/rfix16.toml --only
lock,design,bench,mutants,coverage``. All twelve runs passed bit-exact
against the model, and the workload run measured 256 cycles per record.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 146 s
   figures: bench_cycles_per_record=256

Coverage reached 804 of 812 lines (99.0%) and 311 of 316 branches (98.4%),
and 26 of 30 mutants and 18 of 20 in control logic were caught (run records
of coverage and of the mutants). The four-state reset check and the no-stall
simulation on the RTL passed at two lanes with the same scripts as at one.

2 Trial synthesis
=================

Run rfix16-synth-1 is the flow's synthesis with the closure's settings and
``RFIX_LANES=2``. The table compares it by unit with the synthesis of
route-9, from ``flow/size_by_unit.py``. Counts leave out the buffers that
synthesis inserts and the floorplan step removes.

.. table:: Synthesized cells by unit

   ===================  =========  =========  ==========  ==========
   Unit                 route-9    rfix16     route-9     rfix16
                        cells      cells      area (um2)  area (um2)
   ===================  =========  =========  ==========  ==========
   ``u_detector``       4,572      7,875      56,980      94,112
   ``u_accumulator``    8,352      9,569      98,451      113,425
   other units          37,027     37,027     520,124     520,123
   total                49,951     54,471     675,555     727,660
   ===================  =========  =========  ==========  ==========

Only the detector and the accumulator grow, by 4,520 cells (9.0%) in all.
The plan expected about 54,000, and the ceiling of the limits (1.5 times
62,000) is far above either count.

3 Placed trial
==============

Two placements were run at the plan's estimated outline of 1876.80 x
1251.18 um, with the macros as in ``rfix`` and each lane's detector
registers in a region over the x overlap of its two SRAMs (lane 0 between
``a0`` and ``b0``, lane 1 between ``a1`` and ``b1``, 136 um wide).

In rfix16-place-1 the accumulator's lane registers shared those regions.
The placer counted lane 0 at 68.8% of its region, above the target density
of 0.62, and did not converge:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    68.842 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 6007.

Its cells spread over the die, 144 of them into the keep-out, and the CI
floorplan check failed. Worst slack was -58 ns after global placement, and
the run was stopped. In rfix16-place-2 only the detector's lane registers
are held in the regions (40.5% of each), and the accumulator follows by
connectivity. The placer converged, and the CI floorplan check passed.

.. table:: Placed trial rfix16-place-2

   ==============================  ================================
   Figure                          Value
   ==============================  ================================
   Placed cells, fill aside        63,244 (route-9 placed 56,224)
   Cell area                       845,481 um2
   Worst slack, slow corner        -0.40 ns (ideal clocks, after the
                                   detailed placement repair)
   Worst path                      ``u_accumulator.kept_bin[1]`` to a
                                   lag sum register, 25 cells
   ==============================  ================================

The worst slack is within 5% of the period. The next paths end at the
detector's threshold registers (-0.15 ns in lane 0, -0.12 ns in lane 1).

4 Outline
=========

The placed trial's cells and macros, 1,123,155 um2, give a 3:2 outline of
1836.96 x 1224.72 um at 53% of the core less the keep-out (the plan's
count, ``flow/floorplan.py --routed`` on the placed database). The keep-out
is a square of 245 um, a fifth of the new height. This outline is the
level's setting for the first full pass.

The placement at that outline, run rfix16-route-1, reached -0.04 ns worst
slack after detailed placement and global routing without overflow.
Route-9 grew from 760,948 um2 placed to 826,196 um2 routed (8.6%) with the
clock tree, hold repair and the ECO, so the outline is frozen from the
routed design, not from this trial.

.. figure:: placed_rfix16_trial.png

   Placed trial rfix16-place-2 by unit: register file red, butterfly blue,
   window green, power stage orange, detector pink, accumulator teal,
   record output salmon, SRAMs hatched. The lane regions are the two narrow
   columns between pair A (north) and pair B (south).
