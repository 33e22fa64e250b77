..
   ----------------------------------------------------------------------------
   rfix16_clock.rst
   Clock skew and SRAM clock leads of rfix16
   ----------------------------------------------------------------------------

=================
rfix16 clock tree
=================

1 Cause
=======

Run rfix16-route-5 spread its ``clk`` register arrivals over 0.438 ns at the
slow corner in the functional mode, against the plan's 0.4 ns, and its SRAM
clocks led their neighbouring registers by 0.16 to 0.51 ns, against the
plan's 0.5 ns (project clock report on the ECO stage's extraction). The
groups at both ends of the spread are listed below, from the clock path of
every register on the same extraction.

.. table:: Earliest and latest register groups of rfix16-route-5, slow corner

   ========  ==========================================  =========  ==============  =====  ======================================
   End       Unit and branch                             Registers  Arrival         Depth  Cells above the registers
   ========  ==========================================  =========  ==============  =====  ======================================
   earliest  ``u_accumulator``, gated, on the trunk net  2          1.596 ns        7      root, trunk buffer, gate, four levels
             ``clkbuf_5_24__f`` of its tree                                                of the gated tree
   earliest  ``u_regfile``, behind ``clkbuf_floor_57``   1          1.643 ns        10     register tree, floor buffer
   earliest  ``u_tile_buffer``, on the trunk net         1          1.647 ns        9      three delay buffers, five trunk
             ``clkbuf_6_42__f_clk_regs``                                                   levels
   earliest  ``u_butterfly``, ``u_input_buffer``,        31         1.649 to        10     three delay buffers, six trunk
             leaves 31 to 35 of ``clk_regs``                        1.656 ns               levels, leaf
   latest    ``u_regfile`` entries 8 to 15, gated        288        1.937 to        11     root, five delay buffers, two trunk
                                                                    1.990 ns               buffers, gate, two entry levels
   latest    ``u_regfile`` entries 0 to 7, gated         288        1.982 to        12     root, six delay buffers, two trunk
                                                                    2.033 ns               buffers, gate, two entry levels
   ========  ==========================================  =========  ==============  =====  ======================================

The register file's gated entries set the late end, and the gated
accumulator and the register tree's leaves in the south-west set the early
one. The register file's plan is not the cause, since each entry's own tree
is two buffers deep below its gate. Entry 7's clock reaches its gate at
1.414 ns through six delay buffers. The tree builder puts the 35 clock gates
on a tree of their own and balances it against the register tree with such
buffers, on the placement estimate of the tree stage. That estimate, at the
flow's clock wire of 2.5 ohm/um, is compared below with the extraction of
route-5's routed database.

.. table:: Mean arrival by group, flow estimate and extraction, rfix16-route-5

   ============================  =========  ========  ==========  ==========
   Group                         Registers  Estimate  Extraction  Difference
   ============================  =========  ========  ==========  ==========
   ``u_butterfly``, tree         853        1.926 ns  1.693 ns    0.234 ns
   ``u_regfile``, tree           492        2.007 ns  1.782 ns    0.225 ns
   ``u_record_out``, tree        395        2.002 ns  1.797 ns    0.205 ns
   ``u_accumulator``, gated      729        1.928 ns  1.711 ns    0.217 ns
   ``u_detector``, gated         698        1.925 ns  1.725 ns    0.200 ns
   ``u_window``, gated           163        1.886 ns  1.737 ns    0.148 ns
   ``u_regfile`` entries 0-7     288        2.086 ns  2.006 ns    0.080 ns
   ``u_regfile`` entries 8-15    288        2.004 ns  1.964 ns    0.040 ns
   ``u_regfile`` entries 16-31   576        1.949 ns  1.881 ns    0.067 ns
   ============================  =========  ========  ==========  ==========

Routing made the register tree about 0.15 ns faster against the entries'
delay-buffer chains, so the entries that the tree builder had balanced
against it end late. The 400 um repeater spacing sets the size of the error,
because each segment puts most of its delay in the wire, but the wire
estimate is its cause. In the tree stage's own table the latest registers
were the tile buffer's and the ring's in the south (2.195 ns). They routed
over 0.2 ns faster and left the ends. The skew floor, set 0.38 ns under
that estimate, moved 366 registers on 70 nets and missed the two accumulator
registers above.

The SRAM taps added to both faults. Each tap buffer stood at its SRAM, so
the tap net carried a stub of up to 600 um, and the script counted 0.15 ns
for the buffer and nothing for its wire. SRAMs a0 and a1 tapped one
third-level trunk net of the register tree and b0 a first-level one, and
the stub to a1 had the worst tree slew of the run (276 ps).

The first run at the frozen outline, rfix16-route-6, repeated the pattern
with a wider spread. Its accumulator registers on trunk nets and its
detector leaves arrived from 1.680 ns, and register file entries 11 to 15,
behind seven delay buffers, up to 2.254 ns. The project clock report gave
0.574 ns of skew and a least SRAM lead of 0.239 ns at the slow corner.

2 Method
========

Arrivals are the late rising arrival at every ``clk`` register clock pin,
SRAMs aside, read with the functional constraints and the 5% derate in a
session of one corner, as the clock report reads them. On a tree database
the clock report estimates with the platform's clock wire of 2.49 ohm/um,
which misjudges the trunk as above, so each tree was also read on the
flow's layer values with a fitted clock wire. The fit against route-5's
extraction is listed below.

.. table:: Placement estimate on the routed database of rfix16-route-5, slow corner

   ===========  ==========  ==================  ==============================
   Clock wire   Mean error  Standard deviation  Skew (extraction 0.438 ns)
   ===========  ==========  ==================  ==============================
   2.5 ohm/um   +0.182 ns   0.073 ns            0.381 ns
   1.25 ohm/um  +0.047 ns   0.038 ns            0.395 ns
   1.0 ohm/um   +0.023 ns   0.034 ns            0.401 ns
   0.9 ohm/um   +0.014 ns   0.033 ns            0.407 ns
   0.8 ohm/um   +0.005 ns   0.032 ns            0.415 ns
   ===========  ==========  ==================  ==============================

The values from 0.8 to 1.0 ohm/um fit about equally, and 0.9 ohm/um is
used. The fitted estimate read the routed skew 0.031 ns low on route-5,
0.065 ns low on route-6 and 0.040 ns low on the final try. Every try ran
ORFS's ``do-cts`` on a copy of route-6's placed design with two threads,
in 2.5 to 3 minutes, and the first reproduced route-6's tree bit for bit.

3 Tries
=======

The tries are listed below. Two of them change the tree, the fitted wire in
rfix16-cts-1 and the skew floor of 0.32 ns in rfix16-cts-3. The others
separate the SRAM taps from the floor.

.. table:: Tree tries at the frozen outline

   ==============  ================================================  =================================================
   Run             Change                                            Reason
   ==============  ================================================  =================================================
   rfix16-cts-0    none                                              route-6's tree rebuilt
   rfix16-cts-1    clock wire estimate of 0.9 ohm/um in the tree     the tree builder balances on the routed wire
                   stage
   rfix16-cts-2    cts-1 with measured SRAM taps (buffer at the      leads counted as the clock report counts them
                   tap's driver), floor ahead of the taps
   rfix16-cts-3    cts-2 with the skew floor at 0.32 ns              margin for the estimate's error on the routed
                                                                     tree
   rfix16-cts-4    cts-3 with each tap buffer at the tap net's pin   b1 reaches a first-level net within 600 um
                   nearest to the SRAM
   rfix16-cts-5    cts-4 with the floor at 0.38 ns                   the floor's share of cts-4
   ==============  ================================================  =================================================

The figures of each try at the slow corner are given below. The fitted
estimate guides to the routed result, and the clock report column is what
the project reads on a tree database.

.. table:: Tree tries, slow corner, functional mode

   ==============  ============  ==============  =============  ===============  ============
   Run             Skew, fitted  Delay buffers   Skew, clock    Least SRAM lead  Hold buffers
                   estimate      of the builder  report         (clock report)   of the stage
   ==============  ============  ==============  =============  ===============  ============
   rfix16-cts-0    0.509 ns      21              0.413 ns       0.204 ns         112
   rfix16-cts-1    0.348 ns      17              0.464 ns       0.281 ns         56
   rfix16-cts-2    0.370 ns      17              not run        not run          39
   rfix16-cts-3    0.322 ns      17              not run        not run          39
   rfix16-cts-4    0.322 ns      17              0.379 ns       0.482 ns         60
   rfix16-cts-5    0.370 ns      17              not run        not run          60
   ==============  ============  ==============  =============  ===============  ============

With the fitted wire the tree builder inserted 17 delay buffers for 21, and
the register file's entries came 0.15 to 0.2 ns closer to the register tree.
The platform's estimate reads that tree wider, because it still charges the
trunk 2.5 ohm/um. The floor at 0.32 ns moved 8 registers on 8 nets, four
of them the detector's, and took 0.05 ns off the fitted skew. The SRAM taps do not change the register skew (cts-2 against
cts-5, cts-3 against cts-4).

The first form of the measured taps moved the buffer to the tap's driver,
and b1 still led by 0.28 ns, because the only earlier net, a first-level
trunk, had its driver 618 um away. With the buffer at the tap net's pin
nearest to the SRAM, every SRAM came within 0.08 ns of the lead.

4 Routed result
===============

Rfix16-cts-4 was taken through global and detailed routing and the final
report with its extraction, three threads, in 61 minutes. Its figures are
compared below with route-6, which has the same placement and the tree of
cts-0. Slack is the flow's final report on both corners' extraction.
Sign-off was not run on cts-4.

.. table:: rfix16-cts-4 against rfix16-route-6

   ========================================  ==================  ==================
   Figure                                    rfix16-route-6      rfix16-cts-4
   ========================================  ==================  ==================
   Skew at slow, clock report                0.574 ns            0.362 ns
   Skew at fast, clock report                0.263 ns            0.217 ns
   Skew at typical, clock report             0.371 ns            0.256 ns
   Mean register arrival at slow             1.933 ns            1.831 ns
   SRAM leads at slow, clock report          0.239 to 0.367 ns   0.446 to 0.493 ns
   SRAM leads at fast, clock report          0.084 to 0.176 ns   0.200 to 0.224 ns
   Worst clock tree pin slew at slow         282 ps              298 ps
   Setup at global routing, flow             +0.001 ns           +0.149 ns
   Hold at global routing, flow              +0.041 ns           +0.046 ns
   Hold buffers, tree and global routing     112 and 26          60 and 11
   Setup, final report                       +0.481 ns           +0.603 ns
   Hold, final report                        -0.009 ns           +0.031 ns
   Routing violations                        0                   0
   ========================================  ==================  ==================

The clock report's lines for cts-4 at the slow corner read:

.. code-block:: text

   clk register latency 1.654 1.831 2.016 ns, skew 0.362 ns
   clk u_tile_buffer.u_tile_sram_a1.u_macro/A_CLK latency 1.458 ns, 18 registers near at 1.903 ns, lead 0.446 ns
   CLOCK ROW slow   func    5219  1.654  1.831  2.016  0.362  1.363  0.446    298     68  0.559  0.571  0.584  0.024    112      0 pass

The ends of cts-4 are three accumulator registers hung on trunk nets of the
gated tree (1.654 to 1.674 ns) and register file entries 17 to 21 at depth
12 (1.986 to 2.016 ns). The entries still arrive 0.08 ns after the register
file's ungated registers on average, against 0.15 ns in route-6.

5 SRAM leads
============

Every SRAM path of route-5 was timed on its final database with the ECO
stage's extraction of each corner, one corner a session. The lead is the
mean arrival at the registers within 100 um of the SRAM clock pin less the
pin's own arrival, as the clock report counts it. Inputs are ``A_ADDR``,
``A_DIN``, ``A_WEN`` and ``A_MEN``. The worst slacks are listed below.

.. table:: SRAM paths of rfix16-route-5, worst slack

   ======  ======  ========  ===========  ==========  ===========  ==========
   SRAM    Corner  Lead      Read setup   Read hold   Input setup  Input hold
   ======  ======  ========  ===========  ==========  ===========  ==========
   input   slow    0.281 ns  +0.905 ns    +5.853 ns   +3.628 ns    +0.266 ns
   input   fast    0.091 ns  +5.392 ns    +2.133 ns   +6.297 ns    +0.052 ns
   a0      slow    0.218 ns  +2.077 ns    +4.858 ns   +3.850 ns    +0.257 ns
   a0      fast    0.082 ns  +5.866 ns    +1.749 ns   +6.442 ns    +0.064 ns
   a1      slow    0.158 ns  +2.120 ns    +4.725 ns   +5.178 ns    +0.416 ns
   a1      fast    0.047 ns  +5.852 ns    +1.680 ns   +6.900 ns    +0.112 ns
   b0      slow    0.507 ns  +2.631 ns    +4.486 ns   +3.924 ns    +0.376 ns
   b0      fast    0.219 ns  +6.094 ns    +1.582 ns   +6.444 ns    +0.082 ns
   b1      slow    0.287 ns  +2.248 ns    +4.729 ns   +5.067 ns    +0.310 ns
   b1      fast    0.140 ns  +5.945 ns    +1.676 ns   +6.869 ns    +0.055 ns
   ======  ======  ========  ===========  ==========  ===========  ==========

A longer lead moves slack from the input setup and the read hold to the
input hold and the read setup. The input setup keeps at least 3.6 ns and the
read hold 1.5 ns, so the slacks support 0.5 ns and more. The binding path is
the input SRAM's read into ``read_data[31]``, where the 512x32 macro takes
6.73 ns from its clock to ``A_DOUT[31]`` at the slow corner. The input hold
slacks are those left by the hold repair, which adds buffers until its
margin is met, so a longer lead shows as fewer hold buffers.

The same paths on route-6 and cts-4 are compared below.

.. table:: Least SRAM slack over the five SRAMs, route-6 and cts-4

   ===========  ======  ===============  ===============
   Path         Corner  rfix16-route-6   rfix16-cts-4
   ===========  ======  ===============  ===============
   Read setup   slow    +0.859 ns        +1.200 ns
   Read setup   fast    +5.384 ns        +5.573 ns
   Read hold    slow    +4.581 ns        +4.430 ns
   Read hold    fast    +1.622 ns        +1.543 ns
   Input setup  slow    +4.209 ns        +4.283 ns
   Input setup  fast    +6.584 ns        +6.555 ns
   Input hold   slow    +0.118 ns        +0.132 ns
   Input hold   fast    -0.023 ns        +0.007 ns
   ===========  ======  ===============  ===============

Route-6's fast input hold miss is SRAM a0's ``A_DIN`` from
``u_power.power_data[24]``, by this session's count. On cts-4 a0 keeps the
least fast input hold slack, +0.007 ns. The lead is set at 0.5 ns at the
slow corner and comes out at about 0.2 ns at the fast one, where every delay
is shorter. Because the tree's levels lie 0.1 to 0.2 ns apart, a tap meets
the lead only to within 0.05 to 0.08 ns.

6 Not run
=========

Sign-off, the ECO stage and the shift mode's slack were not run on
rfix16-cts-4, and the clock report's shift rows were read at the slow
corner only. The tries cts-2, cts-3 and cts-5 were not routed, and the
clock report was not run on them. Global routing leaves no database from
which the clock report or the branch table can read the routed tree, so
the tries were judged at the tree stage on the fitted estimate and cts-4 on
its extraction. The fitted clock wire was checked against route-5's and
route-6's extraction only. ``rfix``'s tree stage was run with the old and
the new hook scripts on one placed database of ``rfix`` and gave the same
database (sha1 7d35aa0e). The accumulator registers hung on trunk nets,
which set the early end of cts-4, were not moved by the floor, and
``clock_report.tcl`` was not changed.
