..
   ----------------------------------------------------------------------------
   release.rst
   Release runs of rfix 1.0 to 1.3
   ----------------------------------------------------------------------------

============
Release runs
============

1 Release 1.3
=============

1.1 Runs
--------

Release 1.3 rests on four runs in one fresh clone of commit c9db94c with
an empty build folder (``build`` linked to a new folder outside the
clone). The clone was not edited while they ran, and sign-off's
``--record`` wrote the rows of all four levels in ``runs/signoff.csv`` in
it, which was then committed. Four earlier release runs of 1.3 were
stopped or failed (run table, Section 4): the first because the pin placer
had moved the pins and ``rfix``'s routing converged slowly, the second
after the tree for a reset synchronizer left 1.2 ns early, the third on
two gated clock nets over the fanout limit, and the fourth (route-15,
rfix16-route-11, commit ac342c8) on one DRC marker at ``rfix`` and
``rfix_eco1``, which the ECO stage now routes away (run record of the
timing ECO, Section 8).

.. table:: Runs of release 1.3

   ==============================  ==============================================  ==============  ==============
   Run                             Command                                         Time            Threads
   ==============================  ==============================================  ==============  ==============
   route-16, rfix16-route-12,      ``make signoff`` with                           14:13 to 17:03  7 a lane, ECO
   rfix-eco1-5, rfix16-eco1-5      ``LEVEL_CORES=7 SIGNOFF_FLAGS=--record``        (2 h 50 min)    build on 3
   release bars, ECO levels        ``signoff run`` with ``--release -j 7`` on      17:03 to 17:15  7 a level
                                   ``signoff/rfix_eco1.toml`` and
                                   ``signoff/rfix16_eco1.toml``, side by side
   release bars, base levels       the same on ``signoff/rfix.toml`` and           17:15 to 17:26  7 a level
                                   ``signoff/rfix16.toml``
   views of all four levels        ``make views LEVEL_CORES=7``                    17:26 (35 s)    7 a lane
   ==============================  ==============================================  ==============  ==============

For its first hour, ``make signoff`` shared the machine with sign-off's
timing, LVS and DRC groups on trial reroute-1 (two threads), which is part
of its 35 minutes over the release run of 1.2. The views had been built
and read back in the lanes, so ``make views`` found them up to date and
read them back again.

1.2 Verdicts
------------

``make signoff`` ended with SIGNOFF PASS at all four levels, and no own check
failed. Its summary read:

.. code-block:: text

   == signoff-lane rfix
   SIGNOFF PASS rfix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   == signoff-lane rfix16
   SIGNOFF PASS rfix16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix16_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff exit 0 after 10181 s

The lanes' own checks included the pin table of each level's views
against the integration notes:

.. code-block:: text

   PIN TABLE UNCHANGED rfix
   PIN TABLE UNCHANGED rfix16

``rfix``'s ECO stage kept round 1 (15 cells added, 34 nets routed again;
round 2 gained nothing) and then routed the named net again:

.. code-block:: text

   [INFO FLW-0943] wire of u_butterfly._01406_ destroyed
   [INFO FLW-0945] 1 nets routed again

The release bars then passed at both ECO levels. Their fault, the base
level's database in place of the ECO's, was caught by equivalence:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 49 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfix_eco1: 32 passed; not applicable: rebuilt, levels

   PASS  faults       1 of 1 items passed, 54 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfix16_eco1: 32 passed; not applicable: rebuilt, levels

   caught by equiv:registers: 1 of 4937 registers' next states differ from
   the synthesised netlist: config_excise

The release bars of the base levels passed, and ``make views`` read back
the views of all four levels on the same build:

.. code-block:: text

   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfix16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == views-lane rfix
   VIEWS PASS
   VIEWS PASS
   ECO1 LEF PASS: build/flow/views_eco1/rfix.lef equals build/flow/views/rfix.lef
   == views-lane rfix16
   VIEWS PASS
   VIEWS PASS
   ECO1 LEF PASS: build/flow16/views_eco1/rfix.lef equals build/flow16/views/rfix.lef

1.3 Figures
-----------

Route-16 and rfix16-route-12 gave the same routed databases as route-15
and rfix16-route-11 of the fourth release run byte for byte
(``5_2_route.odb``, ``5_route.odb`` and the base variant's
``6_final.def`` of both levels). ``rfix16``'s ECO stage gave the same
``6_final.def`` as rfix16-route-11's, and so did its ECO 1. At ``rfix``
the ECO stage's netlist equals route-15's, and its ``6_final.def``
differs in the wiring of 91 nets: ``u_butterfly._01406_`` and 90 others
that the incremental detailed routing opened around it, the clock roots
among them. Sign-off's figures of the release run are below; the README's
table of targets gives every figure of all four levels.

.. table:: Sign-off's figures, release run of 1.3

   ==========================  ==============  ==============  ==============  ==============
   Figure                      ``rfix``        ``rfix16``      ``rfix_eco1``   ``rfix16_eco1``
   ==========================  ==============  ==============  ==============  ==============
   Power (mW)                  40.971          50.868          40.357          49.633
   Setup, slow (ns)            +0.1425         +0.2820         +0.1425         +0.2820
   Hold, fast (ns)             +0.0412         +0.0299         +0.0412         +0.0299
   Hold, slow (ns)             +0.1897         +0.1033         +0.1897         +0.1033
   Port skew (ns)              0.183           0.204           0.183           0.204
   Clock skew (ns)             0.348           0.384           0.348           0.384
   IR drop (%)                 0.040           0.037           0.039           0.037
   DRC markers                 0               0               0               0
   Nets rerouted                                               4               4
   ==========================  ==============  ==============  ==============  ==============

Against route-15, ``rfix``'s setup slack gained 0.2 ps, its hold slack
1.0 ps at the fast corner and 2.9 ps at the slow one; its power moved by
0.0002 mW, its groups by under 0.001 mW, its port and clock skew by under
0.3 ps, and its IR drop not at all.

1.4 Not run
-----------

The kit's extra DRC rules and the density rules were not run, as for 1.2.
No chip-level flow has read the hand-off views of any level.

2 Release 1.2
=============

2.1 Runs
--------

Release 1.2 rests on three runs in one fresh clone of commit 94533c8 with
an empty build folder (``build`` linked to a new folder outside the
clone). The clone was not edited while they ran, and sign-off's
``--record`` wrote the rows of all four levels in ``runs/signoff.csv`` in
it, which was then committed.

.. table:: Runs of release 1.2

   ==============================  ==============================================  ==============  ==============
   Run                             Command                                         Time            Threads
   ==============================  ==============================================  ==============  ==============
   route-12, rfix16-route-8,       ``make signoff`` with                           02:46 to 05:01  7 a lane, ECO
   rfix-eco1-3, rfix16-eco1-3      ``LEVEL_CORES=7 SIGNOFF_FLAGS=--record``        (2 h 15 min)    build on 3
   release bars, ECO levels        ``signoff run`` with ``--release -j 7`` on      05:01 to 05:13  7 a level
                                   ``signoff/rfix_eco1.toml`` and
                                   ``signoff/rfix16_eco1.toml``, side by side
   release bars, base levels       the same on ``signoff/rfix.toml`` and           05:13 to 05:23  7 a level
                                   ``signoff/rfix16.toml``
   ==============================  ==============================================  ==============  ==============

Each lane built its base level to GDS with the ECO stage and views, ran
the base level's sign-off and own checks while the patched copy was
synthesized and ECO 1 was made on three threads, and then ran the ECO
level's sign-off and own checks.

2.2 Verdicts
------------

``make signoff`` ended with SIGNOFF PASS at all four levels, and no own check
failed. Its summary read:

.. code-block:: text

   == signoff-lane rfix
   SIGNOFF PASS rfix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   == signoff-lane rfix16
   SIGNOFF PASS rfix16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix16_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff exit 0 after 8116 s

The release bars then passed at both ECO levels. Their fault, the base
level's database in place of the ECO's, was caught by equivalence at both:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 47 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfix_eco1: 32 passed; not applicable: rebuilt, levels

   PASS  faults       1 of 1 items passed, 51 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfix16_eco1: 32 passed; not applicable: rebuilt, levels

   eco_not_applied: caught by equiv:registers: 1 of 4937 registers' next
   states differ from the synthesised netlist: config_excise

The release bars of the base levels passed as in 1.1, and ``make views``
then read back the views of all four levels on the same build:

.. code-block:: text

   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfix16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == views-lane rfix
   VIEWS PASS
   VIEWS PASS
   ECO1 LEF PASS: build/flow/views_eco1/rfix.lef equals build/flow/views/rfix.lef
   == views-lane rfix16
   VIEWS PASS
   VIEWS PASS
   ECO1 LEF PASS: build/flow16/views_eco1/rfix.lef equals build/flow16/views/rfix.lef

2.3 Figures
-----------

Route-12 and rfix16-route-8 gave the same routed and final databases as
route-11 and rfix16-route-7 of release 1.1 byte for byte (``5_2_route.odb``,
the base variant's ``6_final.def`` and the ECO stage's ``6_final.odb`` of
both levels), so their figures are those of Section 3.3. The ECO levels'
figures are compared with their base levels' in the run record of ECO 1,
Section 4, and the README's table of targets gives all four.

2.4 Not run
-----------

The kit's extra DRC rules and the density rules were not run, as for 1.1.
No chip-level flow has read the hand-off views of any level.

3 Release 1.1
=============

3.1 Runs
--------

Release 1.1 rests on three runs in one fresh clone of commit 4b87b9b with
an empty build folder (``build`` linked to a new folder outside the clone).
The clone was not edited while they ran, and sign-off's ``--record`` wrote
``runs/signoff.csv`` in it, which was then committed.

.. table:: Runs of release 1.1

   ==============================  ==============================================  ==============  ==========
   Run                             Command                                         Time            Threads
   ==============================  ==============================================  ==============  ==========
   route-11 and rfix16-route-7     ``make signoff LEVEL_CORES=7                    22:39 to 00:22  7 a level
                                   SIGNOFF_FLAGS=--record``                        (1 h 43 min)
   release bars, both levels       ``signoff run signoff/rfix.toml --release -j 7  00:22 to 00:33  7 a level
                                   --out build/signoff/release_rfix`` and the      (10 min)
                                   same for ``signoff/rfix16.toml``, side by side
   ==============================  ==============================================  ==============  ==========

3.2 Verdicts
------------

``make signoff`` ended with SIGNOFF PASS at both levels, 29 checks passed
each, and no own check failed. Its summary read:

.. code-block:: text

   == signoff-level rfix
   SIGNOFF PASS rfix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   == signoff-level rfix16
   SIGNOFF PASS rfix16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff exit 0 after 6171 s

The release bars then passed at both levels:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 534 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 605 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfix16: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults

3.3 Figures
-----------

The main figures of both halves are listed below, as sign-off and the
project's own checks gave them. The README's table of targets takes its
figures from the same runs.

.. table:: Figures of the release run of 1.1

   =======================================  ===================  ====================
   Figure                                   route-11 (``rfix``)  rfix16-route-7
   =======================================  ===================  ====================
   Setup slack, slow, func                  +0.404 ns            +0.537 ns
   Hold slack, fast                         +0.0096 ns           +0.0190 ns
   Hold slack, slow                         +0.098 ns            +0.130 ns
   Synthesized cells                        50,049               54,003
   Placed cells, fill aside                 57,916               64,618
   Utilization, sign-off / layout check     52.4% / 53.7%        51.0% / 52.3%
   Wire length                              2.89 m               3.33 m
   Power, workload at typical               54.43 mW             62.26 mW
   Static IR drop, worst rail               0.055%               0.066%
   DRC markers                              0                    0
   Skew at slow, sign-off / clock report    0.396 / 0.418 ns     0.332 / 0.359 ns
   Least SRAM lead at slow                  0.406 ns             0.460 ns
   Cycles per record                        384                  256
   =======================================  ===================  ====================

``rfix``'s figures differ from release 1.0's route-9, because the
accumulator change for two lanes altered the one-lane netlist's structure
(50,049 synthesized cells against 49,951) while ``make rfix-unchanged``
proved it equivalent. Both ECO stages tried one round, gained nothing and
kept the routed database.

3.4 Not run
-----------

The kit's extra DRC rules and the density rules were not run, as for 1.0.
No chip-level flow has read the hand-off views of either level.

4 Release 1.0
=============

4.1 Runs
--------

Release 1.0 rests on two runs in one fresh clone with an empty build folder
(``build`` linked to a new folder outside the clone):

- route-9, ``make signoff FLOW_BUILD=build/flow FLOW_CORES=6 JOBS=6
  SIGNOFF_FLAGS=--record``, on the flow inputs of commit 21afb9d, from 09:18
  to 11:41 (2 hours 22 minutes). Its record is in the run record Closure runs
  of the block, Section 3.
- ``signoff run signoff/rfix.toml --release -j 8 --out
  build/signoff/release`` on route-9's build folder, which took 824 s.

4.2 Verdicts
------------

Both runs ended in SIGNOFF PASS. The release run's last lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 789 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_record=384 synth_cells=49951 die_area_um2=2.1671e+06 core_area_um2=2.1025e+06 cell_area_um2=8.262e+05 wire_length_um=2.9103e+06 power_mw=54.524 period_ns=8.333 setup_slack_ns=0.079311 hold_slack_ns=0.034497 timed_endpoints=26279 exceptions=13 excepted_endpoints=10972 max_delays_ns=58.333
   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults

4.3 Comparison with the README
------------------------------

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

4.4 Not run
-----------

The kit's extra DRC rules were not run, as the release run's note says. The
density rules were not checked, since the block carries no fill. No
chip-level flow has read the hand-off views.
