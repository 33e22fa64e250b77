..
   ----------------------------------------------------------------------------
   coverage.rst
   Coverage points that the testbench does not reach
   ----------------------------------------------------------------------------

=============================
Coverage points not reached
=============================

1 Runs
======

Both levels were measured by the sign-off coverage check over the twelve
runs of the top-level testbench on the RTL. The level ``rfix`` takes
``LANES`` 1 from the default of ``rtl/rfix.sv``, and ``rfix16`` takes 2 from
the define of its design JSON.

.. code-block:: sh

   signoff run signoff/rfix.toml -j 4 --only lock,design,bench,coverage --out build/signoff/rfix-coverage
   signoff run signoff/rfix16.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/rfix16-function

Every bench run passed in both, and both met the bars of 90% of lines and of
branches. The check reported ``rfix`` and then ``rfix16`` as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 50 s
           note: 40 points in constant functions, or in code that constants switch off, are not counted
   figures: bench_cycles_per_record=384

   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 27 s
           note: 41 points in constant functions, or in code that constants switch off, are not counted
   figures: bench_cycles_per_record=256

The figures below are those of each run's ``report.json``.

.. table:: Coverage by level

   =======  =================================  ====================  ====================  ===========
   Level    Run                                Lines                 Branches              Not counted
   =======  =================================  ====================  ====================  ===========
   rfix     ``build/signoff/rfix-coverage``  806 of 816, 98.77%    315 of 321, 98.13%    40 points
   rfix16   ``build/signoff/rfix16-function``  804 of 812, 99.01%    311 of 316, 98.42%    41 points
   =======  =================================  ====================  ====================  ===========

2 Points not reached
====================

The table lists every point of ``coverage/uncovered.txt`` at both levels.
The lines that the check counts as not reached are those inside these
branches (10 at one lane, 8 at two).

.. table:: Points not reached

   ===============================  ==========  ===========  ======================================================
   Point                            Kind        Levels       Reason
   ===============================  ==========  ===========  ======================================================
   ``rfix_detector.sv:157``         else        both         the accumulator is ready whenever the flag pass ends
   ``rfix_detector.sv:165``         case        both         ``SETTLE`` is entered only through that else
   ``rfix_detector.sv:166``         if, else    both         as for line 165
   ``rfix_detector.sv:185``         case        both         no assignment gives the two unused state codes
   ``rfix_accumulator.sv:314``      if          rfix         ``lane`` never leaves 0 at one lane
   ===============================  ==========  ===========  ======================================================

The detector waits in ``SETTLE`` when the accumulator still scales the
previous record at the end of the flag pass. A tile starts only when no
record waits in the accumulator (specification, Section 6), so the scaling
of the previous tile is under way or begins once its lag terms are added,
and it takes 81 cycles. The flag pass ends at least 126 cycles after a tile
start at two lanes and 254 at one. A monitor bound into the detector, in a
scratch build of the top-level testbench, measured the twelve runs at each
lane count.

.. table:: Accumulator ready at the end of the flag pass

   =======  =====================  ==========  =====================================
   LANES    Ends of the flag pass  Ready low   Tile start to ready, longest
   =======  =====================  ==========  =====================================
   2        1,765                  0           81 cycles
   1        1,951                  0           88 cycles
   =======  =====================  ==========  =====================================

The ``SETTLE`` state therefore guards a timing that the present pass
lengths never produce, and its lines stay counted.

The state register has six of its eight codes in use, and the ``default``
item only returns an unused code to ``IDLE``.

At one lane the condition of ``rfix_accumulator.sv:314`` reads
``lane != 0``. The register ``lane`` is reset and restarted at 0, and it is
set to 1 only inside that branch, so the branch is never taken. At two
lanes both arms are reached.

3 Two-lane cases
================

Three cases are new at two lanes: cluster flags across lanes, the pair swap
of a 192-cycle tile, and a configuration update that takes effect at a tile
start. Lane ``l`` holds the bins with ``k mod 2 = l``, so bins ``k - 1`` and
``k + 1`` are always in the other lane, including the wrap from bin 15 to
bin 0. The same monitor counted them in the top-level testbench at
``rfix16`` and in the detect unit testbench (``tb/detect/run.sh``) at
``LANES`` 2. The unit figures are those of one run of 240 tiles with the
sink always ready and no fill gap. The runs with a fill gap of 300 cycles
and with 1% sink readiness add tile starts after an idle detector.

.. table:: Two-lane cases reached

   ==============================================  =============================  ===========================
   Case                                            Top-level testbench, rfix16    Detect unit testbench
   ==============================================  =============================  ===========================
   Cell masked by a flag in the other lane         3,356 cells in 647 tiles       4,107 cells in 103 tiles
   Bin pivot (flags at ``k - 1`` and ``k + 1``)    4,868 in 467 tiles             7,174 in 161 tiles
   Frame pivot through a bin of the other lane     955 in 257 tiles               299 in 28 tiles
   Tile start after an idle detector               1,826                          1, and 91 with a gap
   Chained start, the other pair already full      3, each 194 cycles after the   239, of which 238 are 192
                                                   previous start                 cycles after the previous
   Update taking effect at an idle start           274                            33 with a gap of 300
   Update taking effect at a chained start         0                              77
   ==============================================  =============================  ===========================

The top-level testbench reaches the cluster cases in most runs, and each of
its records is compared with the model. ``test=workload`` alone masks 215
cells through the other lane and has 65 bin pivots. The testbench does not
reach back-to-back tiles at 192 cycles. The power stage fills a pair in 256
cycles, longer than the detector's 192, so a chained start follows only a
tile that the output held back. Its only chained starts come in
``test=stall``, and no update is pending at any of them.

A detector that skips the configuration load at a chained start shows the
gap. With that change made to a scratch copy of ``rfix_detector.sv``, all
twelve runs of the top-level testbench pass at two lanes, nine of them fail
at one lane, and the detect unit testbench fails at two lanes.

.. code-block:: text

   rfix16  test=config_mid,seed=7:   148 records checked, 0 errors, 369.1 us simulated   BENCH PASS
   rfix    test=config_mid,seed=7:   ERROR 10657892 ns: dwell 1: record 8781c076ffffb4a5ffff96a000012743 has new_config set but matches no captured configuration
   detect  LANES 2, ready 100%, gap 0:  FAIL detect LANES=2 tiles=240 received=240 errors=194

The detect unit testbench reaches every case of the table, so no test was
added. It checks each record against the model and each tile's single
configuration load, and presents random configurations while a tile is in
use.
