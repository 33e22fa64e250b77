..
   ----------------------------------------------------------------------------
   first_pass.rst
   First pass of rfix to GDS and full sign-off
   ----------------------------------------------------------------------------

==========
First pass
==========

1 Runs
======

The placed design of the trial was taken through the clock tree, global and
detailed routing, antenna repair, fill and GDS (``make final``, eight
threads), and the whole ``signoff run`` was run on the result. Each stage's
database is kept under ``build/flow``. The routed layout of run route-2 is
shown below with its cells coloured by unit (register file red, butterfly
blue, window green, power stage orange, detector pink, accumulator teal,
record output salmon, SRAMs hatched).

.. image:: routed_first_pass.png

2 Clock tree
============

The SRAM clock pins were held out of the tree and each SRAM was then given
its own buffer on a tree net about 0.5 ns ahead of its neighbouring
registers (Section 9.8 of the specification). The tree step reported

.. code-block:: text

   [INFO FLW-0924] u_input_buffer.u_input_sram.u_macro: 343 registers at 2.375 ns mean, tap clknet_3_0_0_clk_regs at 1.676 ns
   [INFO FLW-0925] u_input_buffer.u_input_sram.u_macro/A_CLK arrives at 1.838 ns
   [INFO RSZ-0032] Inserted 52 hold buffers.
   worst slack max -0.09
   worst slack min 0.04

The leads reached were 0.54, 0.42, 0.34, 0.41 and 0.41 ns at the slow
corner. Hold before the tree had missed by 0.34 ns at the input SRAM, and
after the tree the flow needed 52 hold buffers in all.

3 Global routing
================

The first global route (run route-1) gave routing capacity adjustments of
0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 and ended with

.. code-block:: text

   Metal2          127604         76836           60.21%             0 /  1 /  4
   Metal3          250527        162741           64.96%             1 /  0 /  3
   Metal4          331247        111540           33.67%             1 /  2 / 12
   Metal5          360833        134185           37.19%             2 /  0 / 13
   [ERROR GRT-0116] Global routing finished with congestion.

All 32 overflowing gcells lay between y = 970 and 1036 um along the pin edge
of tile pair A, where the butterfly's cells meet the SRAM pins. With 0.55,
0.4, 0.1 and 0.1 (run route-2) global routing ended with no overflow, and
detailed routing converged to no violation in 22 minutes.

4 Sign-off
==========

``signoff run signoff/rfix.toml`` on route-2 ended in SIGNOFF FAIL. Apart
from the stale open rows, which the run asks to remove, it failed on the
items below.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.8824 ns, u_butterfly.cosine_code_q[3]$_DFF_P_/Q to
        u_butterfly.product_sum_q[0][45]$_DFF_P_/D; 155 of 9143 endpoints miss, by 107.3 ns in all
   fail slew/func/slow_1p08V_125C: 48 pins over; worst u_butterfly/place13365/A 4.023 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 29 pins over; worst u_regfile/place16575/X 388.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 7 pins over; worst u_tile_buffer.u_tile_sram_a0.u_macro/A_ADDR[0] 0.6542 ns (at most 0.476)
   fail rule/M1.b: 262 at (322.55, 174.13) ...    fail rule/M1.e: 130
   fail rule/NBL.c: 15 at (569.40, 1049.63) ...   fail rule/NBL.d: 38    fail rule/NW.b1: 38
   fail rule/M1.c1: 2                              fail rule/NW.d: 1
   fail registers: 423 of 4391 registers' next states differ from the RTL
   fail macros: 20 of 772 macro inputs differ from the RTL

Every other check passed: bench, gatesim, coverage, mutants, equiv,
crossings, placement, macros, grid, routing (no opens, shorts or rule
markers), antenna, power (54.56 mW on the workload at typical), IR drop
(0.056% on VSS and 0.052% on VDD), LVS, corners, parasitics, clocks (clock
pin slew 109 ps at typical, port skew 0.145 ns), sdc, constrained and
exceptions. Hold was met at every corner, by 0.0014 ns at the fast one.
The project's own scan shift simulation passed on all eight chains of the
final netlist, and the clock report passed in both modes at three corners.

5 Diagnosis and fixes
=====================

Of the 70 endpoints that the flow's final report showed failing, 67 were
the butterfly's carry-save product registers, reached from the Booth digit
registers through the Booth selects and six levels of the carry-save tree in
one cycle. The butterfly's cells spread over a band about 770 um wide, and
the routed nets of the tree carried up to twice the capacitance that global
routing had estimated. The result registers wait three cycles for their
write-back slot, so the tree is now registered after its third level. The
write-back slot stays six cycles after the read, and the FFT bench and the
top-level bench pass unchanged.

The slew and capacitance misses are nets whose routed capacitance exceeded
the estimates on which repair had worked. Repair now keeps a margin of 20%
on capacitance and slew.

Every DRC marker lies where a standard cell abuts an SRAM on a side without
pins: Metal1 spacing along the south edge of the input SRAM (y = 174 um),
and well and buried-layer spacing along the west edges of a0 and b0
(x = 569.4 and 828.1 um). These sides now get a 4 um halo that is closed to
cells.

The register check failed on the butterfly registers because the RTL had
already been changed when the check read it, and on registers that
synthesis renamed or merged across kept units (``tile_address``, parts of
``u_accumulator.g_part[*].term``), which leaves some SRAM address inputs
without a matched source. The outputs were proved equal to the RTL (131 of
131), and gatesim passed on the final netlist.

A run with the split tree and the margins alone (run route-3) reached
global routing with 1,075 overflowing gcells at the 14th extra iteration,
again along the pin edge of pair A, and was stopped. The band 30 um below
that edge now takes cells at half density.

6 Figures
=========

The figures of the first pass are given in the table below.

.. table:: First pass, run route-2

   ==========================================  ==============================
   Figure                                      Value
   ==========================================  ==============================
   Die                                         1712.16 x 1141.56 um
   Placed cells, fill aside                    57,728
   Cell area, fill aside                       797,786 um2
   Utilization (cells and macros over core)    56.8%
   Setup slack, func, slow                     -2.88 ns
   Hold slack, worst corner                    +0.0014 ns (fast)
   Clock latency, clk, slow                    2.20 ns mean
   Clock skew, clk                             0.374 ns
   Clock pin slew, typical                     109 ps
   Global routing overflow                     0
   Detailed routing violations                 0
   DRC markers                                 486
   Wire length                                 3,443,418 um
   Power, workload at typical                  54.56 mW
   IR drop, worst rail                         0.056%
   ==========================================  ==============================
