..
   ----------------------------------------------------------------------------
   rfix16_first_pass.rst
   First full passes of rfix16 and its frozen outline
   ----------------------------------------------------------------------------

==========================
rfix16 first full pass
==========================

1 Runs
======

Both passes were ``make signoff`` from a fresh clone in an empty build
folder (``build`` linked to a new folder outside the clone), at the placed
trial's outline of 1836.96 x 1224.72 um, and neither clone was edited while
it ran.

.. table:: Full passes

   ================  =======  ======================================  ==========================
   Run               Commit   Command                                 Threads
   ================  =======  ======================================  ==========================
   route-10 and      fec5d09  ``make signoff LEVEL_CORES=7``          7 a level, side by side
   rfix16-route-4
   rfix16-route-5    e287731  ``make LEVEL=rfix16 FLOW_CORES=8        8
                              JOBS=8 signoff-level``
   ================  =======  ======================================  ==========================

Route-4 took 1 hour 52 minutes for ``rfix16``, of which detailed routing
took 27 minutes (37 for ``rfix`` beside it). Route-10 is ``rfix``'s half of
the same run (run record of rfix unchanged).

2 Route-4
=========

Route-4 reached GDS, the whole sign-off and every own check. Its verdict
was SIGNOFF FAIL with 20 checks passed. Most failures had one cause. The
reset trees named each buffer and its output net alike, and sign-off's
netlist reader stopped on the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\u_core_reset_tree_1_0' because a signal with the same
   name was already created at .../layout/final.v:62764.7-62764.28!

That stopped ``rtl``, ``structure``, ``equiv``, ``crossings``, ``power``,
``ir`` and the final netlist of ``gatesim``, and it left 60 reset tree nets
without parasitics. Icarus stopped on the same names in the scan shift
simulation and the no-stall simulation of the final netlist. The nets now
take the name and the buffers the name with ``_buffer`` added.

The electrical check failed on fanout. With repeaters every 400 um the tree
builder drove the 32 branches of the window's gated clock and the 16 of
``ring_clk`` from one root buffer each:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst
     clkbuf_0_u_window.u_gate.gated_clk/X 32 (at most 8), clkbuf_0_ring_clk/X 16 (at most 8)

Clock nets over the limit are now split after the tree, one level of
``sg13g2_buf_16`` over groups of at most eight loads. The layout check also
reported 7 of 8 chain tails at their ``scan_out``, because repair buffers
on chain 2's way out used up the depth it searched. Repeaters no longer
count against that depth, and the check's damaged case now cuts one
``scan_out`` from its driver.

3 Route-5
=========

Route-5 holds those fixes. The table gives its sign-off figures against
route-4's and ``rfix``'s.

.. table:: Sign-off figures of the full passes

   ====================================  ==============  ==============  ==============
   Figure                                route-10        rfix16-route-4  rfix16-route-5
                                         (``rfix``)
   ====================================  ==============  ==============  ==============
   Setup slack, slow, func               +0.079 ns       +0.385 ns       +0.594 ns
   Hold slack, worst corner              +0.034 ns       +0.021 ns       -0.013 ns
   Electrical pins over                  0               2               0
   DRC markers                           0               0               0
   Synthesized cells                     49,951          54,471          54,471
   Routed cells, fill aside              58,048          65,850          65,784
   Wire length                           2.91 m          3.29 m          3.29 m
   Power, workload at typical            54.5 mW         not run         63.1 mW
   Verdict                               SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF FAIL
   ====================================  ==============  ==============  ==============

Route-4's setup slack was measured while 60 reset tree nets had no or partial
parasitics.

Two sign-off checks failed in route-5. Four endpoints of the register file
miss hold at the fast corner by up to 13 ps, in both modes:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.013474 ns (at least 0),
     u_regfile.g_entry[7].g_group[2].select1_q$_DFF_P_/Q to u_regfile.g_entry[7].value[23]$_DFF_P_/SCD;
     4 of 10793 endpoints miss, by 0.03638 ns in all

The ECO stage read +0.020 ns of hold on its own extraction and kept the
routed database, so its hold figure at the fast corner lies 0.034 ns above
sign-off's on this design. The cause of that gap was not found here. It
was later found in the ECO stage's rule for keeping a round (run record
rfix16 hold at the fast corner).

The ``rtl`` check, which compares the final netlist's registers with the
RTL's in random runs, found differences in the accumulator's product terms:

.. code-block:: text

   fail random: 101 differences from the RTL in 64 random runs of 20000 cycles:
     u_accumulator.g_part[0].term[10] in cycle 475, u_accumulator.g_part[0].term[11] in cycle 475, ...

The top-level testbench passed on both netlists from three random starts
and from all ones (``gatesim``), so no difference reached an output there.
The cause was not found here. ``rfix`` passes the same check. The cause
and the fix are in the run record rfix16 register differences from RTL.

Sign-off's other 27 checks passed, among them DRC with 0 markers, LVS,
IR drop (0.066% at most), electrical (0 pins over), and ``gatesim`` on both
netlists. Every one of the project's own checks passed, each with its
damaged case failing as it must, except the layout check:

.. code-block:: text

   FAIL  utilization 56.0% within 50 to 56%
   FAIL  chain tails reach their scan_out (7 of 8)

The utilization belongs to the first outline, which the frozen outline
replaces. The chain tails were the check's own fault of route-4, fixed after
route-5's commit; the fixed check, run again on route-5's final database,
found all 8 tails at their ports and only the utilization failing. The
register file report gave a box of 583.7 x 578.3 um, read slack +3.968 ns
and write slack +2.312 ns on the slow-corner extraction. The no-stall
simulation passed on the RTL and both netlists with 0 wait cycles.

4 Clock tree
============

The project's clock report on each run's final extraction gives the
figures below. The skew is the spread of ``clk`` arrivals at the registers, SRAM
pins aside.

.. table:: clk at the registers, slow corner, functional mode

   ====================  ===========  ===========  ===========
   Figure                route-10     route-4      route-5
   ====================  ===========  ===========  ===========
   Latest arrival        2.281 ns     1.978 ns     2.033 ns
   Mean arrival          2.030 ns     1.768 ns     1.780 ns
   Skew                  0.490 ns     0.434 ns     0.438 ns
   Least SRAM lead       0.320 ns     0.225 ns     0.158 ns
   ====================  ===========  ===========  ===========

The 400 um repeater spacing took 0.25 to 0.26 ns off the mean insertion delay
against ``rfix``, and the skew floor held the skew closer to the plan's
0.4 ns than ``rfix``'s tree, but not within it. The SRAM leads stay short
of the planned 0.5 ns (run record of the rfix16 flow trials, Section 2.4).

5 Frozen outline
================

Route-5's routed cells, fill aside, and its macros take 1,192,527 um2, which
fill 56.0% of the first outline by the plan's count. At 53% that gives a
3:2 outline of 1888.32 x 1258.74 um (Section 9.10.1 of the specification),
which is now the level's setting. The CI flow of ``rfix16`` was run at the
frozen outline through global placement, with its constraint checks, the
floorplan check and its damaged case, and passed.

.. figure:: routed_rfix16_first_pass.png

   Routed layout of rfix16-route-5 by unit: register file red, butterfly
   blue, window green, power stage orange, detector pink, accumulator teal,
   record output salmon, clock buffers black, SRAMs hatched. The lane
   regions are the two light columns between pair A (north) and pair B
   (south).
