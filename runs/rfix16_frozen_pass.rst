..
   ----------------------------------------------------------------------------
   rfix16_frozen_pass.rst
   First full pass of rfix16 at its frozen outline
   ----------------------------------------------------------------------------

==================================
rfix16 pass at the frozen outline
==================================

1 Run
=====

Run rfix16-route-6 was ``make LEVEL=rfix16 FLOW_CORES=8 JOBS=8
signoff-level`` from a fresh clone of commit 95af0e0 in an empty build
folder, at the frozen outline of 1888.32 x 1258.74 um. The clone was not
edited while it ran. It started at 20:12 and ended at 21:52 (1 hour 40
minutes). Synthesis to the base variant's final report took 46 minutes,
the ECO stage with its report and GDS 12 minutes, the views 1 minute,
sign-off 27 minutes and the project's own checks 14 minutes. The RTL of this commit
predates the accumulator change of the run record rfix16 register
differences from RTL.

2 Result
========

The verdict was SIGNOFF FAIL with 26 checks passed. The table gives the
main figures against route-5's at the first outline.

.. table:: rfix16-route-5 and rfix16-route-6

   ====================================  ==============  ==============
   Figure                                route-5         route-6
   ====================================  ==============  ==============
   Outline (um)                          1836.96 x       1888.32 x
                                         1224.72         1258.74
   Utilization, layout check             56.0%           52.8%
   Setup slack, slow, func               +0.594 ns       +0.481 ns
   Hold slack, fast                      -0.013 ns       -0.009 ns
   DRC markers                           0               2
   Clock skew at slow, clock report      0.438 ns        0.574 ns
   Least SRAM lead at slow               0.16 ns         0.239 ns
   Routed cells, fill aside              65,784          65,849
   Wire length                           3.29 m          3.28 m
   Power, workload at typical            63.1 mW         62.4 mW
   Static IR drop, worst rail            0.066%          0.055%
   ====================================  ==============  ==============

Every project check passed with its damaged case failing, the layout
check's utilization among them. Sign-off failed on three items, each
fixed before the next run.

- ``rtl``: 98 register differences in the accumulator's product terms, the
  fault of the run record rfix16 register differences from RTL, whose fix
  this commit lacks.
- ``slack``: hold at the fast corner, -0.009 ns on two scan data pins of
  register file entry 31 in both modes. The ECO stage's round raised its
  own hold figure from -0.009 to +0.006 ns, and the rule for keeping a
  round then discarded it, as in route-5 (run record rfix16 hold at the
  fast corner).
- ``drc``: two markers of rule NW.b1, one along the pin edge of each SRAM
  of pair A.

.. code-block:: text

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions
     (different net) is 1.8 um' at (1387.68, 1127.61) in rfix, (930.72, 1127.61) in rfix

3 Well spacing under pair A
===========================

Each marker spans the whole pin edge of its SRAM, between y = 1126.83 and
1128.395 um. The SRAMs draw NWell along their pin edge from 0.225 um
outside the macro outline, and the cells of an R0 row draw theirs 0.39 um
past the row's top. Pair A sits flush with the core's north edge, with its
pin edge at y = 1128.62 um, and the row beneath it (1122.66 to 1126.44 um)
is R0 at this outline. The PWell between the two wells is therefore
1.565 um, under the rule's 1.8 um. At route-5's outline the row beneath
pair A was MX, with its NWell on the far side, and ``rfix`` cuts the rows of
its pin band.

The rows whose NWell side faces an SRAM pin edge within 2.415 um (1.8 +
0.225 + 0.39) now lose the part beneath the macro. At rfix16's outline
this cuts the two R0 rows beneath pair A, and at ``rfix``'s it cuts none.

4 Clock tree
============

The routed skew of 0.574 ns at the slow corner was wider than route-5's.
Its cause and the tree changes that followed are in the run record rfix16
clock tree.
