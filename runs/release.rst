..
   ----------------------------------------------------------------------------
   release.rst
   Release run of rfix 1.0
   ----------------------------------------------------------------------------

====================
Release run of 1.0
====================

1 Runs
======

Release 1.0 rests on two runs in one fresh clone with an empty build folder
(``build`` linked to a new folder outside the clone):

- route-9, ``make signoff FLOW_BUILD=build/flow FLOW_CORES=6 JOBS=6
  SIGNOFF_FLAGS=--record``, on the flow inputs of commit 21afb9d, from 09:18
  to 11:41 (2 hours 22 minutes). Its record is in the run record Closure runs
  of the block, Section 3.
- ``signoff run signoff/rfix.toml --release -j 8 --out
  build/signoff/release`` on route-9's build folder, which took 824 s.

2 Verdicts
==========

Both runs ended in SIGNOFF PASS. The release run's last lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 789 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_record=384 synth_cells=49951 die_area_um2=2.1671e+06 core_area_um2=2.1025e+06 cell_area_um2=8.262e+05 wire_length_um=2.9103e+06 power_mw=54.524 period_ns=8.333 setup_slack_ns=0.079311 hold_slack_ns=0.034497 timed_endpoints=26279 exceptions=13 excepted_endpoints=10972 max_delays_ns=58.333
   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Comparison with the README
============================

Every figure of the release run equals route-9's, apart from the RTL
simulation time (3.7 s against 5.5 s), which the README does not quote.
Each figure in the README's table of targets was compared with route-9's
``report.json`` and the logs of its own checks, and none differs. The
figures that the README rounds are given in the table below.

.. table:: Rounded figures of the README

   ===============================  =================  ================
   Figure                           README             Run
   ===============================  =================  ================
   Setup slack, slow corner         +0.079 ns          0.079311 ns
   Hold slack, fast corner          +0.034 ns          0.034497 ns
   Power on the workload            54.5 mW            54.524 mW
   Static IR drop                   0.048%             0.04833%
   Clock skew, slow corner          0.464 ns           0.463876 ns
   Clock-pin slew, typical          62 ps              61.766 ps
   Coverage, lines and branches     98.8%, 98.1%       98.77%, 98.13%
   Utilization                      52.5%              52.50%
   ===============================  =================  ================

4 Not run
=========

The kit's extra DRC rules were not run, as the release run's note says. The
density rules were not checked, since the block carries no fill. No
chip-level flow has read the hand-off views.
