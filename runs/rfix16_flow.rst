..
   ----------------------------------------------------------------------------
   rfix16_flow.rst
   Flow settings of rfix16 from its trial runs
   ----------------------------------------------------------------------------

==========================
rfix16 flow trial runs
==========================

1 Runs
======

Three runs at the placed trial's outline of 1836.96 x 1224.72 um decided
the level's flow settings. Each was run stage by stage in its own build
folder. Figures are at the slow corner on the flow's estimates, with the
closure's layer values and corner scale.

.. table:: Trial runs at the first outline

   ================  ==============================  ==================================================
   Run               Stage reached                   Settings
   ================  ==============================  ==================================================
   rfix16-route-1    detailed routing, stopped at    those of ``rfix`` on the new outline
                     iteration 17 with 2 violations
   rfix16-route-2    global placement, then global   reset trees, group buffers, data transition
                     routing (both stopped)          limit, repeaters every 400 um
   rfix16-route-3    global routing                  as route-2, and the skew floor and pin band rows
   ================  ==============================  ==================================================

Route-2 stopped twice. The reset trees were first built in the hook after
global placement, where the estimate of that step's own repair was still
open:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_place.tcl, 78 EST-0104

They are built after the first repair of placement instead, in a step of
their own. The second stop came in antenna repair at global routing, which
put a diode on a tree net held ``dont_touch``:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_core_reset_tree_2_3

The trees are released from ``dont_touch`` at the start of global routing,
after the clock tree and its repair.

2 Findings and fixes
====================

2.1 Reset distribution
----------------------

The synchronized ``rst_n`` reached its 357 sinks through chains of up to six
``sg13g2_buf_1`` (slews of 1.48 ns), as in release 1.0. A balanced tree of
at most eight loads a buffer replaces them after the first repair. The
figures below were measured on copies of the placed trial with placement
estimates and ideal clocks.

.. table:: rst_n distribution on the placed trial

   ================================  ==================  ==================
   Figure                            Repair only         Reset tree
   ================================  ==================  ==================
   Buffer depth of the sinks         0 to 6              3 for all 357
   Buffers                           58 ``buf_1``, 6     45, 6 and 1 by
                                     larger              level
   Worst sink slew                   1.476 ns            0.431 ns
   Recovery slack, slow / fast       +2.294 / +6.037 ns  +5.480 / +6.993 ns
   Removal slack, slow / fast        +1.389 / +0.455 ns  +1.763 / +0.705 ns
   ================================  ==================  ==================

The ring reset's 51 sinks take a tree of eight ``sg13g2_buf_2`` at a depth
of two, which raised its removal slack at the fast corner from +0.249 to
+0.476 ns. The tree survived placement repair, the clock tree and the
repair after it unchanged.

2.2 Read select decode
----------------------

Release 1.0's worst path ran from the sequencer's slot register through the
read select decode into ``u_regfile.read2_select_q[14]``, with weak gates on
long nets. On the placed trial the decode gates sat in the band row beside
the select registers, and the long nets were buffers of the timing repair
in global placement. Those join no group, so the placer had pushed 1,477 of
the 1,913 buffers that serve only the register file's region outside it,
952 of them more than 200 um from their pins. One ``sg13g2_buf_1`` on the
path (``place15485``) stood at x = 1551.8 um with its loads at 641 to 776 um.
Every buffer whose pins meet cells of one group is now moved to the median
of its pins after global placement.

.. table:: Read select path on the placed trial

   ====================================  ===================  ===================
   Figure                                Before               Group buffers moved
   ====================================  ===================  ===================
   Worst read select path                -0.001 ns            +1.682 ns
   ``read2_select_q[14]``                +0.585 ns            +2.340 ns
   ``u_regfile._15617_`` (nand3_1)       68 fF, 1.055 ns      38 fF, 0.603 ns
   ``u_regfile._15601_`` (nand3_1)       78 fF, 1.224 ns      10 fF, 0.294 ns
   Worst slack after placement repair    -0.40 ns             -0.03 ns
   Legalized wirelength (HPWL)           3.72 m               3.01 m
   ====================================  ===================  ===================

Global routing of route-3 gave 4.32 m of wire against 5.56 m in route-1.

2.3 Data transition
-------------------

The constraints set no transition limit, so repair left Liberty's 2.5 ns.
On the placed trial 4,789 pins were over 1.0 ns at the slow corner (median
1.19 ns, worst 1.89 ns at ``u_record_out._2174_/Y``), 2,804 of them in the
register file. With the limit of 1.0 ns, derived in the constraints, repair
left no pin over it, for 1.9% more cell area, and the worst slack after
placement repair went from -0.40 to -0.15 ns. Repair reads no clock's limit,
so the flow's constraints give the same value to the whole design.

2.4 Clock tree
--------------

The repeater spacing of 400 um is derived in Section 9.10 of the
specification. The tree stage was run on copies of the placed trial with
the SRAM taps and the constraints read again, before repair.

.. table:: Tree at 100 and 400 um on the placed trial

   ==================================  ===================  ===================
   Figure, slow corner                 100 um               400 um
   ==================================  ===================  ===================
   Buffer levels to a register         15 to 21             7 to 13
   Insertion, min / mean / max         2.44 / 2.73 /        1.74 / 2.00 /
                                       2.96 ns              2.22 ns
   Arrival spread                      0.517 ns             0.484 ns
   Tree buffers                        1,332                1,036
   Worst register-to-register setup    -0.614 ns            -0.443 ns
   Worst hold, slow / fast             -0.389 / -0.240 ns   -0.290 / -0.145 ns
   Worst register clock-pin slew       148 ps               150 ps
   ==================================  ===================  ===================

The arrival table by unit showed two causes of the spread. The latest
registers, pair ``a1``'s read registers and the power stage's registers by
the keep-out, hang on a branch that stops about 420 um away, because the
branch points that would serve them fall in the keep-out or under pair A.
The earliest were single registers hung on trunk nets beside their child
buffers, and the detector's gated branch, which the tree builder balanced
one level short. The skew floor gives every net that reaches a register
more than 0.38 ns ahead of the latest one more ``sg13g2_buf_16``. On the
trial it moved 120 registers on 24 nets.

.. table:: Arrival spread of clk at the registers

   ==============  ==============================  ===================
   Run             Tree                            Spread after repair
   ==============  ==============================  ===================
   route-9         ``rfix``, 100 um                0.439 ns
   rfix16-route-1  100 um                          0.509 ns
   rfix16-route-2  400 um                          0.760 ns
   rfix16-route-3  400 um and the skew floor       0.450 ns
   ==============  ==============================  ===================

These spreads are the flow's, on placement estimates after the tree's
repair, from the arrival table of the tree step. The 400 um tree alone
spread wider on route-2's placement than on the trial's. The SRAM leads
came out at 0.21 to 0.34 ns at 400 um against the planned 0.5 ns, because
the tap script counts 0.15 ns for the tap's own stub and ignores its wire.
That is not fixed.

2.5 Pair A read registers
-------------------------

Pair A's read registers lay 36 um from their macro's pin edge on average
(53 um at most), against 6 um for pair B. The row cutting cut every row under
a hard blockage, which included the band of reduced density below pair A's
pin edge, so no row remained in it and the registers aimed at its first
row were pushed below the band. The band now keeps its rows and is removed
before legalization.

.. table:: Read registers from their macro's pin edge

   =====  =======================  =======================
   SRAM   Trial, mean / max        Route-3, mean / max
   =====  =======================  =======================
   a0     36.0 / 53.2 um           9.4 / 23.0 um
   a1     35.5 / 41.9 um           6.3 / 11.6 um
   b0     6.4 / 11.6 um            6.0 / 7.8 um
   b1     6.1 / 11.6 um            6.6 / 11.6 um
   =====  =======================  =======================

Route-3's global routing had no overflow with the band's rows in use.

3 Global routing
================

.. table:: Global routing of the trial runs

   ================  ========  ===========  ===============  ================
   Run               Overflow  Wirelength   Setup after      Hold after
                                            repair           repair
   ================  ========  ===========  ===============  ================
   rfix16-route-1    0         5.56 m       +0.003 ns        +0.041 ns
   rfix16-route-3    0         4.32 m       +0.004 ns        +0.048 ns
   ================  ========  ===========  ===============  ================

Antenna repair at global routing left 0 violations in both. Route-3's
settings are those of the first full pass, rfix16-route-4.
