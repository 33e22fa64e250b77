..
   ----------------------------------------------------------------------------
   trial_placement.rst
   Trial placement of the full design at 120 MHz
   ----------------------------------------------------------------------------

==================
Trial placement
==================

1 Runs
======

The full design at ``LANES = 1`` was taken through synthesis, floorplan,
global placement, resizing and detailed placement with setup repair
(``make place``, eight threads). Each stage's database is kept under
``build/flow``. The placed layout is shown below.

.. image:: placed_trial.png

2 First placement
=================

The first placement of the current floorplan (run trial-3) reported

.. code-block:: text

   tns max -213.62
   wns max -1.96
   u_butterfly.write0_enable -> u_regfile inv -> nor2 -> ten placement
   buffers -> nand3 -> nand3 -> nand2 -> u_regfile.g_entry[5].value[4]/D
   arrival 9.63 ns, slack -1.96 ns

The register file decoded each write port's address and enable in the cycle
of the write, and each per-entry select then fanned out to the 36 data
multiplexers and the clock gate of its entry, across an array about 600 um
wide. The write enable and address are known a cycle earlier, so the
butterfly and the window now present them one cycle ahead of the data, and
the register file decodes them into registered selects for each entry. The
write timing at the entries is unchanged, and the FFT bench and the
top-level bench passed on the changed RTL.

3 Result
========

The second placement (run trial-4) reported

.. code-block:: text

   tns max -0.11
   wns max -0.04
   u_butterfly.product_carry_q[0][46]/D     7.75    7.79   -0.04 (VIOLATED)
   u_detector.g_lane[0].sorted[1][31]/D     7.61    7.62   -0.02 (VIOLATED)
   u_detector.flags[19]/D                   7.70    7.72   -0.01 (VIOLATED)

The figures before and after are given in the table below.

.. table:: Trial placement figures

   ==========================================  ================  ================
   Figure                                      trial-3           trial-4
   ==========================================  ================  ================
   Setup WNS, slow corner, func                -1.96 ns          -0.04 ns
   Setup TNS                                   -213.6 ns         -0.11 ns
   Cells after synthesis, with ABC buffers     52,075            49,638
   Cells after detailed placement              not recorded      55,667
   Utilization after detailed placement        not recorded      54.6%
   Register file registers, bounding box       not measured      1110.7 x 593.5 um
   Register file worst write slack             -1.96 ns          +0.85 ns
   Register file worst read slack              not measured      +1.52 ns
   ==========================================  ================  ================

The target for this stage was a WNS no worse than -0.42 ns, 5% of the
period, so it is met with 0.38 ns to spare. The register file figures come
from ``flow/regfile_report.tcl`` on the placed database, with the entries'
and the operand registers' data pins as endpoints.

4 Open and unchecked
====================

- Hold at the input SRAM's data pins is -0.34 ns before the tree. The early
  SRAM clock of the plan is not built yet, so the hold repair after the tree
  has to close it with buffers.
- Utilization is 54.6% after placement against 53%, and reached 58.3% after a
  trial clock tree, the overshoot that the design review predicted.
- Routing, parasitic extraction and the sign-off timing were not run.
