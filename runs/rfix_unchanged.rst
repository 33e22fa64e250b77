..
   ----------------------------------------------------------------------------
   rfix_unchanged.rst
   Equivalence of rfix against release 1.0
   ----------------------------------------------------------------------------

=======================================
rfix netlist against release 1.0
=======================================

1 Comparison
============

The lane-count define ``RFIX_LANES`` (default 1) and the per-level flow
settings were added after release 1.0. The block ``rfix`` must come out of
synthesis unchanged. Its synthesized netlist (``1_2_yosys.v``) was compared
with the netlist of release commit 4652fe0, which ``flow/release_equiv.sh``
synthesizes with that commit's own Makefile in a work tree under
``build/release_equiv/tree``. Both netlists hold 49,951 standard cells and
the five SRAM macros, with the same count of every cell type, among them
4,940 ``sg13g2_dfrbpq_1`` and 35 ``sg13g2_slgcp_1``.

The text of the two netlists differs in 222 lines once source attributes
are removed. Synthesis in another folder numbers some buffers differently
(``_16433_`` onwards) and places a few buffers that drive register nets in
another order. A text comparison therefore cannot show the netlists equal,
and a proof was run.

2 Method
========

Every standard cell takes its function from the typical Liberty view
(``read_liberty`` without ``-lib``). The view gives the clock gate
``sg13g2_slgcp_1`` as a statetable, which ``read_liberty`` cannot build, so
the script models it from that table (a latch open while ``CLK`` is low on
``GATE | SCE``, and ``GCLK = CLK & latch``). The models of the flop, the scan
flop with asynchronous reset, the latch ``sg13g2_dlhq_1`` and the clock gate
are simulated in Icarus against the kit's Verilog models, one input toggled
at each of 20,000 random steps, and any mismatch fails the script.

Both netlists are flattened, since their units carry ``keep_hierarchy``.
Each SRAM macro is then cut out by instance name: its outputs become inputs
shared by both netlists, and its inputs become compared outputs. A miter of
the two netlists is converted by ``clk2fflogic``, so every clock, the ring
clock and the 35 gated clocks included, is sampled on one global step. All
registers start at zero. ``yosys-abc`` runs ``dprove`` on the AIGER miter
with retiming, induction, interpolation and PDR switched off, so the proof
must close by register correspondence. The script passes only on
``Networks are equivalent``. A counterexample, an undecided miter, a
time-out or a tool error fails it.

3 Results
=========

The run on the current netlist (``flow/release_equiv.sh``) took 1 min 35 s
and ended as follows.

.. code-block:: text

   text: differs from the release netlist (222 lines)
   cells: flop, scan flop, latch and clock gate models agree with the kit's Verilog over 20000 steps
   registers with a load: release 4937 flops and 35 latches, current 4937 flops and 35 latches
   miter: 5 SRAM macros cut in each netlist, 228 input bits shared, 911 output bits compared
   proof: miter                         : i/o =  228/    1  lat =18708  and = 142985  lev = 39
   proof: Original miter:       Latches = 18708. Nodes = 142985.
   proof: Sequential cleanup:   Latches = 18611. Nodes = 141415. Time =     0.26 sec
   proof: Latch-corr (I= 56):   Latches =     0. Nodes =      0. Time =     3.79 sec
   proof: Networks are equivalent.  Time =     4.09 sec
   RELEASE EQUIVALENCE PASS

The figures of the proof are given in the table below.

.. table:: Proof figures

   =============================================  ===========================
   Figure                                         Value
   =============================================  ===========================
   Flops with a load, each netlist                4,937 of 4,940
   Clock-gate latches, each netlist               35
   Shared input bits                              228 (68 ports, 160 SRAM)
   Compared output bits                           911 (139 ports, 772 SRAM)
   Miter registers after ``clk2fflogic``          18,708
   Miter registers after sequential cleanup       18,611
   Registers left after register correspondence   0
   =============================================  ===========================

The three flops without a load are ``sent_flags[2]``, ``[5]`` and ``[7]`` of
``u_record_out``, in both netlists. Their outputs drive no cell, so they were
removed before the miter. The 18,611 miter registers include those that
``clk2fflogic`` adds to hold the previous clock and data values. Register
correspondence proved each of them equal to another register or to a
constant over 56 iterations, which left no register and a constant miter
output.

The earlier version of the script left every cell a black box and did not
flatten the units, so ``equiv_make`` paired only the top-level nets. Its
results on the same inputs are compared below with the new script's.

.. table:: Verdicts before and after

   =====================  ======================================  =====================================
   Input                  Black-box cells, ``equiv_simple``       Cell functions, ``dprove``
   =====================  ======================================  =====================================
   Current netlist        PASS, 1,030 of 1,030 points, 10 s       PASS, 0 registers left, 95 s
   Damaged case           PASS, 1,030 of 1,030 points, 10 s       FAIL, counterexample in frame 3, 90 s
   =====================  ======================================  =====================================

4 Damaged inputs
================

``tests/cases/equiv/damage.py`` writes a copy of the netlist in which the
two inputs of the gate in front of the ``s_axis_tready`` register are
swapped (``_1882_``, a ``sg13g2_nand2b_1``, ``A_N`` and ``B``). The commands
were as follows, with ``damaged.v`` a scratch file in the build folder.

.. code-block:: text

   python3 tests/cases/equiv/damage.py build/flow/results/ihp-sg13g2/rfix/base/1_2_yosys.v damaged.v
   flow/release_equiv.sh damaged.v

The script rejected the copy in 1 min 30 s with exit code 1.

.. code-block:: text

   proof: Output 0 of miter "miter" was asserted in frame 3. Time =     0.02 sec
   proof: Networks are not equivalent.
   the netlists differ, see the counterexample in build/release_equiv/dprove.log
   RELEASE EQUIVALENCE FAIL

Three further bad inputs were made once by hand and are not kept. Each
was rejected, as the table below shows.

.. table:: Further bad inputs

   ==================================================  ==========================================
   Bad input                                           Verdict
   ==================================================  ==========================================
   Address bits 2 and 3 of ``u_tile_sram_a0`` swapped  FAIL, counterexample in frame 5
   ``nand2`` to ``nor2`` in ``u_record_out``           FAIL, ``Networks are UNDECIDED`` (22 s)
   Clock-gate model without ``SCE``                    FAIL, model mismatch from step 27
   ==================================================  ==========================================

The gate changed in ``u_record_out`` may never be seen at the ports, and no
counterexample was found for it. The miter was left undecided, which the
script counts as a failure. With the full ``dprove`` engines the same case
had run ten minutes without a result, which is why they are switched off.

5 Whole flow
============

Run route-10 rebuilt ``rfix`` with ``make signoff`` from a fresh clone of
commit fec5d09 in an empty build folder, side by side with ``rfix16``, on
seven threads. The databases of placement (``3_place.odb``), the clock tree
(``4_cts.odb``), detailed routing (``5_2_route.odb``) and the final stage
(``6_final.odb``), base and ECO variant, are identical, byte for byte, to
those of route-9. The GDS files differ in 1,590 bytes from the first
timestamp of the library header on, and the bytes were not compared
further. Sign-off gave the figures of route-9 exactly:

.. code-block:: text

   figures: bench_cycles_per_record=384 synth_cells=49951 die_area_um2=2.1671e+06 ...
     power_mw=54.524 period_ns=8.333 setup_slack_ns=0.079311 hold_slack_ns=0.034497 ...
   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the project's own checks passed, and each damaged case failed
as it must.

6 Not checked
=============

The proof holds from the all-zero state of both netlists and says nothing
about other start states. The SRAM macros are not modelled. Their outputs
are free, which covers any contents. The combinational cells were taken from
the Liberty functions without a simulation against the kit's Verilog.
``clk2fflogic`` lets a reset that is released on a clock edge hold the flop
for that edge. Only the synthesized netlist was compared, and the netlists
after scan insertion, placement and routing were not.
