..
   ----------------------------------------------------------------------------
   rfix16_hold.rst
   Fast-corner hold of rfix16-route-5 and the ECO stage
   ----------------------------------------------------------------------------

=================================
rfix16 hold at the fast corner
=================================

1 Paths
=======

Sign-off of rfix16-route-5 failed hold at the fast corner (1.32 V, -40 C) on
four scan data pins of the register file, in both modes. Each launching
register is clocked from the ungated register tree, and each capturing
``value`` register through its entry's clock gate, which puts its clock
0.23 ns later. The four paths are given in the table below with
sign-off's slack.

.. table:: Hold misses of rfix16-route-5 at the fast corner

   ========================================  ===============================================  ===========  ============
   Endpoint                                  Startpoint                                       Func (ns)    Shift (ns)
   ========================================  ===============================================  ===========  ============
   ``u_regfile.g_entry[7].value[23]/SCD``    ``u_regfile.g_entry[7].g_group[2].select1_q``    -0.013474    -0.013501
   ``u_regfile.g_entry[0].value[35]/SCD``    ``u_butterfly.product_a_q[35]``                  -0.009123    -0.009144
   ``u_regfile.g_entry[0].value[29]/SCD``    ``u_regfile.read1_data[29]``                     -0.008841    -0.008855
   ``u_regfile.g_entry[1].value[23]/SCD``    ``u_regfile.g_entry[1].g_group[2].select1_q``    -0.004939    -0.004955
   ========================================  ===============================================  ===========  ============

The next endpoint, ``u_regfile.g_entry[4].value[31]/SCD``, met hold by
+0.0018 ns. The ``$_DFF_P_`` suffix of the register names is left out.

2 Stage against sign-off
========================

The ECO stage's session was set up again on route-5's final database as
``flow/eco.tcl`` sets it up, with both corners loaded, each corner's SPEF
read by ``read_spef -corner`` and the flow's constraints. Sign-off's session
was set up as its own timing script does, with the fast corner alone and
each mode's constraints. The ECO session was also run with each mode's
constraints in place of the flow's, so that the modes could be compared
directly. Every path was reported with ``report_checks -path_delay min
-format full_clock_expanded -fields {slew cap input_pins nets} -digits 4``.
This version of OpenROAD ignores the ``nets`` field (STA-0168).

The two setups differ in nothing that reaches these paths:

- The stage's fast SPEF and sign-off's differ only in the divider line
  (``/`` against ``|``). Both are one extraction with the same rules and cut
  resistances, at 0.88 times the nominal capacitance.
- Both read the same fast Liberty files. Derates, uncertainty and the
  driving cells come from the same common constraints.
- The only clocks are ``clk`` and ``ring_clk`` at their ports. The
  register file's gates are cells in the propagated tree, and no generated
  or divided clock takes the slow corner's latency.

The full path reports of the two setups matched line by line, clock paths
included, apart from the ``Corner: fast`` header. The capture side of the
worst path read the same in both:

.. code-block:: text

     0.0133    0.0011    0.6220 ^ u_regfile.g_entry[7].u_gate.u_cell/CLK (sg13g2_slgcp_1)
     0.0591    0.0932    0.7152 ^ u_regfile.g_entry[7].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
     0.0171    0.0017    0.8933 ^ u_regfile.g_entry[7].value[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               0.0500    0.9433   clock uncertainty
               0.0000    0.9433   clock reconvergence pessimism
              -0.1011    0.8422   library hold time
                        -0.0135   slack (VIOLATED)

With the flow's constraints the stage read the shift mode's figures, and
with each mode's constraints it read that mode's figures, on all four
endpoints and on the worst ten, to 0.001 ps.

3 Cause
=======

The stage's timing was right. Its first round read route-5's database as
sign-off did and repaired the misses, and the loop then threw the repair
away. The 0.034 ns gap set the second round's figure against sign-off's
figure on the first database:

.. code-block:: text

   [INFO FLW-0933] ECO round 1 input: setup 0.594 ns, hold -0.014 ns, TNS 0.000 ns, 0 slew and capacitance misses
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   [INFO FLW-0933] ECO round 2 input: setup 0.323 ns, hold 0.020 ns, TNS 0.000 ns, 0 slew and capacitance misses
   [INFO FLW-0934] ECO round 1 gained nothing, build/flow16/results/ihp-sg13g2/rfix/base/6_final.odb is kept

A round was kept only if it gained 5 ps of worst setup slack or removed
electrical misses, and a hold repair counted for nothing. The round lost
0.27 ns of setup, because ``repair_design`` split the fanout of
``u_detector/place15335/X`` (9 loads against 8) with an ``sg13g2_buf_2``
that takes 0.449 ns on the path to ``u_detector.g_lane[1].threshold[33]``.
That left +0.323 ns, which still meets setup.

4 Fix
=====

The stage now also keeps a round that raises hold slack by 5 ps while hold
misses. A round is dropped when it brings a setup, hold or electrical miss
to a design that had none, so hold cannot be traded for setup or the other
way round. A round with no net to route now stops before detailed routing
(FLW-0939), because that route only moves neighbouring wires. In the rerun
below it took 760 s for no change.

5 Results
=========

The stage was run again as rfix16-eco-5 on a copy of route-5's base
database, with ``make LEVEL=rfix16 FLOW_CORES=4 eco-rounds`` and the build
folder moved to the copy. Round 1 wrote a database identical byte for byte
to route-5's own round 1 result, and the loop kept it:

.. code-block:: text

   [INFO FLW-0933] ECO round 2 input: setup 0.323 ns, hold 0.020 ns, TNS 0.000 ns, 0 slew and capacitance misses
   [INFO FLW-0936] ECO round 2: 0 cells added, 65820 locked
   [INFO FLW-0937] ECO round 2: 0 nets to route again
   ECO round 2 took 760 s
   [INFO FLW-0933] ECO round 3 input: setup 0.323 ns, hold 0.021 ns, TNS 0.000 ns, 0 slew and capacitance misses
   [INFO FLW-0934] ECO round 2 gained nothing, .../eco/eco_1.odb is kept

Round 1 routed 69 nets in two detailed routes, the second for two antenna
violations, and ended with no routing or antenna violation. Sign-off then
ran its timing group on the kept database. The figures before and after are
given in the table below, as read by the stage's session with each mode's
constraints and by sign-off.

.. table:: Fast-corner hold and slow-corner setup, route-5 and rfix16-eco-5

   =========================================  ===========  ===========  ===========  ===========
   Figure                                     Route-5,     Route-5,     Eco-5,       Eco-5,
                                              ECO stage    sign-off     ECO stage    sign-off
   =========================================  ===========  ===========  ===========  ===========
   ``g_entry[7].value[23]/SCD``, func (ns)    -0.013474    -0.013474    +0.236123    +0.236123
   ``g_entry[0].value[35]/SCD``, func (ns)    -0.009123    -0.009123    +0.241467    +0.241467
   ``g_entry[0].value[29]/SCD``, func (ns)    -0.008841    -0.008841    +0.246702    +0.246702
   ``g_entry[1].value[23]/SCD``, func (ns)    -0.004939    -0.004939    +0.254145    +0.254145
   Worst hold, func (ns)                      -0.013474    -0.013474    +0.020475    +0.020475
   Worst hold, shift (ns)                     -0.013501    -0.013501    +0.020465    +0.020465
   Worst setup, func, slow (ns)               +0.594       +0.594       +0.323       +0.323
   Hold misses, either mode                   4            4            0            0
   =========================================  ===========  ===========  ===========  ===========

On rfix16-eco-5 the worst ten hold endpoints at the fast corner are all
scan data pins of register file entries. They are listed in the table
below, where the stage's and sign-off's figures agree to 0.001 ps in each
mode.

.. table:: Worst ten hold endpoints of rfix16-eco-5, fast corner

   ========================================  ===========  ===========
   Endpoint                                  Func (ns)    Shift (ns)
   ========================================  ===========  ===========
   ``u_regfile.g_entry[15].value[31]/SCD``   +0.020475    +0.020465
   ``u_regfile.g_entry[11].value[31]/SCD``   +0.021805    +0.021788
   ``u_regfile.g_entry[14].value[21]/SCD``   +0.022227    +0.022204
   ``u_regfile.g_entry[27].value[31]/SCD``   +0.022250    +0.022230
   ``u_regfile.g_entry[5].value[23]/SCD``    +0.022291    +0.022278
   ``u_regfile.g_entry[8].value[23]/SCD``    +0.023021    +0.023003
   ``u_regfile.g_entry[24].value[31]/SCD``   +0.025209    +0.025194
   ``u_regfile.g_entry[2].value[23]/SCD``    +0.025228    +0.025222
   ``u_regfile.g_entry[9].value[23]/SCD``    +0.025391    +0.025367
   ``u_regfile.g_entry[2].value[21]/SCD``    +0.025746    +0.025741
   ========================================  ===========  ===========

The worst endpoint lies at the stage's hold margin of 0.02 ns, as repair
left it. Sign-off's timing group failed only on its open hold row, which no
longer has a miss under it:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 99 s
           fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row rfix16:slack:hold/*/fast_1p32V_m40C: remove the row
   PASS  electrical   19 of 19 items passed, 99 s
   figures: period_ns=8.333 setup_slack_ns=0.32335 hold_slack_ns=0.020465 timed_endpoints=28026 exceptions=13 excepted_endpoints=11674 max_delays_ns=58.333

6 rfix
======

The stage is shared with ``rfix``. In its release build the first round read
setup +0.070 ns against +0.079 ns, with hold +0.036 ns against +0.034 ns, so
both the old rule and the new one drop it and keep the routed database.
That round routed 23 nets, so the stop for a round without changes does not
apply. The release result is therefore unchanged. The rounds of eco-7
(run record of the timing ECO) are kept under both rules as well.

7 Not run
=========

Only sign-off's timing group ran on rfix16-eco-5. DRC, LVS, routing,
antennas, placement, power and the project's own checks were not run on it.
ORFS's final report and GDS (``eco-final``) were not run either, and
sign-off read a copy of the kept round's database as the ``eco`` variant's
``6_final.odb``. The rerun used the first part of the fix alone. The stop
for a round without changes was added afterwards and checked only by
resuming round 2 from route-5's round 1 database and route-5's record of
its best database, where it stopped after 79 s and kept that round 1
database. The stage was not rerun on ``rfix``. Both runs are at route-5's
outline of 1836.96 x 1224.72 um, not at the frozen outline. The 0.27 ns of
setup that the fanout repair cost was not recovered.
