..
   ----------------------------------------------------------------------------
   frozen_pass.rst
   Frozen RTL to GDS at the trial and the frozen outline
   ----------------------------------------------------------------------------

=============
Frozen passes
=============

1 Runs
======

The fixes of the first pass (``first_pass.rst``) went into the runs below.
Route-4 ran the frozen RTL at the trial outline, which the new flops had
grown to 1723.68 x 1149.12 um, and its routed area set the frozen outline
(Section 9.1 of the specification). Route-5 is ``make signoff`` from a clean
build folder at the frozen outline, ten flow threads. Route-6 added a setup
margin to the flow's repair, and route-7 closed the halo corners. The
routed layout of route-7 is shown below with its cells coloured by unit.

.. image:: routed_frozen.png

2 Route-4, trial outline
========================

Global routing ended with no overflow at its first pass, and detailed
routing converged to no violation. Sign-off reported

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.3755 ns, u_tile_buffer.u_tile_sram_a0.read_data[10]$_DFFE_PP_/Q
        to u_detector.flags[14]$_DFFE_PP_/D; 60 of 9717 endpoints miss, by 12.48 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tile_buffer.u_tile_sram_b0.u_macro/A_ADDR[5] 0.67 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_regfile._10991_/Y 336.2 fF (at most 300)
   fail rule/M1.b: 2 at (426.69, 174.13)      fail rule/NW.a: 2 at (426.60, 174.07)

against -2.88 ns, 155 endpoints, 48 slew and 29 capacitance misses and 486
DRC markers in route-2. The butterfly's product stage now meets timing. The
worst path runs from a tile SRAM output register through an ``inv_1`` and
an ``o21ai_1`` that each drive about 120 fF of routed wire (0.9 to 1.0 ns
each), so the repair that saw these nets as met on estimates left them
weak. The flow's own final report, on the nominal extraction rules, showed
setup met, while sign-off takes 1.12 times their capacitance at the slow
corner. The remaining DRC markers sit at the south-east corner of the input
SRAM, which the side halos did not reach.

The SRAM clock of a1 arrived 0.05 ns after its registers in route-4,
because near the keep-out the only tree nets within 300 um were leaf nets.
Taps are now sought within 600 um, and the leads in route-5 were 0.41, 0.31,
0.31, 0.40 and 0.45 ns at the slow corner by the flow's report.

3 ECO stage on route-4
======================

The ECO stage (``flow/eco.tcl``) read route-4's database with the flow's
extracted parasitics, repaired slew, capacitance, setup (to a margin of
0.4 ns) and hold, and routed the 314 changed nets again, to no routing
violation and no antenna violation. It reported

.. code-block:: text

   [INFO FLW-0930] ECO start: setup 0.106 ns, hold -0.000 ns
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0032] Inserted 16 hold buffers.

and the final report of the ECO variant then showed setup at -0.62 ns
(TNS -16.41 ns), against 0.00 before. The nets that repair changed lost
their extracted parasitics and were timed without wires, so repair worked
on figures that the new routing did not bear out. The stage is kept as
``make eco`` and is not part of ``make signoff``.

4 Route-5, make signoff at the frozen outline
=============================================

``make signoff`` ran every stage to GDS in 55 minutes, then the whole
``signoff run`` (26 minutes, most of it DRC) and the project's own checks.
Sign-off ended in SIGNOFF FAIL, with every failing item on the open list
apart from the rows that the run asks to remove:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.72192 ns, u_butterfly.cosine_code_q[5]$_DFF_P_/Q to
        u_butterfly.split_q[0][179]$_DFF_P_/D; 283 of 9717 endpoints miss, by 93.81 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_input_buffer.u_input_sram.u_macro/A_REN 0.6177 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_butterfly.result_top_q[0][86]$_DFF_P_/Q 303 fF (at most 300)
   fail rule/M1.b: 2 at (426.69, 174.13)      fail rule/NW.a: 2 at (426.60, 174.07)
   fail registers: 746 of 4712 registers' next states differ from the RTL
   fail macros: 20 of 772 macro inputs differ from the RTL

The project's own checks all passed: the four-state reset check, the scan
shift simulation (chains of 667 and 668 flops and 68 in ``ring_clk``), the
clock report, the layout check and the register file report, each with its
damaged input failing as required.

The worst path is the butterfly's first product stage again, at the larger
outline. The Booth digit register (``sdfrbpq_1``) drives 134 fF, a
``buf_1`` 175 fF and a ``nor2_1`` 160 fF with a 2.0 ns slew, so 4.3 ns of
the path is three weak cells on long routed nets. Global routing had shown
setup met (+0.03 ns), so repair had no reason to size them up. The flow now
repairs setup to a margin of 0.5 ns, the gap between its estimates and
sign-off in route-4 and route-5.

The register check of ``rtl`` fails on registers that it could not match to
the RTL one to one (the butterfly's carry-save rows, whose constant and
merged bits synthesis removes, and the tile addresses that feed the SRAM
address inputs), while all 131 outputs were proved equal to the RTL and
gatesim passed on the final netlist. It stays open.

5 Route-6 and route-7, setup margin and halo corners
====================================================

Route-6 repaired setup to the 0.5 ns margin at every stage and reached
+0.49 ns at global routing, against +0.03 ns in route-5. The flow's final
report on the routed layout still read -0.13 ns, so the routed nets lost
about 0.6 ns against the global routing estimates even at nominal
extraction. Sign-off (timing and electrical checks only) reported

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.6864 ns, u_butterfly.cosine_code_q[0]$_DFF_P_/Q to
        u_butterfly.split_q[0][169]$_DFF_P_/D; 226 of 9717 endpoints miss, by 45.82 ns in all
   fail hold/func/fast_1p32V_m40C: -0.027368 ns, u_power.power_data[11]$_DFF_P_/Q to
        u_tile_buffer.u_tile_sram_a1.u_macro/A_DIN[11]; 2 of 9704 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_input_buffer.u_input_sram.u_macro/A_REN 0.6222 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_butterfly.result_top_q[0][86]$_DFF_P_/Q 312.2 fF (at most 300)

The margin halved the total negative slack but left the worst path, so the
butterfly's first stage is limited by its spread over about 650 x 500 um
rather than by repair. Two SRAM data inputs of a1 now miss hold at the fast
corner by up to 0.027 ns, where the SRAM lead is smallest (0.16 ns).

Route-7 is route-6 with the side halos of every SRAM drawn past its corners.
It was built with ``make final`` on seven threads, and ``make signoff`` on
the same build folder then ran the whole sign-off with ``--record`` (which
wrote ``runs/signoff.csv``) and the project's own checks. Sign-off reported

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.6043 ns, u_regfile.g_entry[12].select2_q$_DFF_P_/Q to
        u_regfile.g_entry[12].value[25]$_DFF_P_/D; 19 of 9717 endpoints miss, by 5.064 ns in all
   fail slew/func/slow_1p08V_125C: 16 pins over; worst u_butterfly/place14030/A 2.706 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_regfile/place16398/X 314 fF (at most 300)
   fail registers: 746 of 4712 registers' next states differ from the RTL
   SIGNOFF FAIL rfix (not signed off): 24 passed; failed: drc, record; open: rtl, slack, electrical, goals

DRC found no marker, and drc and record failed only on open rows that no
longer had a miss under them, which are now removed. Hold was met at every
corner (+0.027 ns at the fast one). The worst setup path is now in the
register file: an entry's write select register drives the 36 data
multiplexers of its entry through seven ``buf_1`` and ``buf_2`` cells, each
on 160 to 235 fF of routed wire, because the entry's flops lie spread over
the register file's 1031 x 571 um box. The butterfly's first stage came
within the period at sign-off in this run. The next fix is to keep each
entry's flops together (a placement region for the register file that
survives legalization, or a select register for each group of bits) and to
bring the estimates closer to the routed parasitics.

6 Figures
=========

The figures of the frozen passes are given in the table below. All are
sign-off's but the utilization by the plan's count, which is the layout
check's.

.. table:: Frozen passes

   ======================================  ===============  ===============  ===============  ===============
   Figure                                  route-4          route-5          route-6          route-7
   ======================================  ===============  ===============  ===============  ===============
   Die (um)                                1723.68 x        1802.88 x        1802.88 x        1802.88 x
                                           1149.12          1202.04          1202.04          1202.04
   Setup slack, func, slow (ns)            -0.376           -0.722           -0.686           -0.604
   Setup endpoints missing                 60               283              226              19
   TNS, func, slow (ns)                    -12.48           -93.81           -45.82           -5.06
   Hold slack, worst corner (ns)           +0.0023          +0.025           -0.027           +0.027
   Slew and capacitance pins over, slow    2 and 2          2 and 1          1 and 1          16 and 7
   DRC markers                             4                4                not run          0
   Placed cells, fill aside                57,683           57,647           not run          57,618
   Utilization, sign-off's count           56.6%            51.6%            not run          51.6%
   Utilization, plan's count               not run          52.9%            not run          52.9%
   Clock skew, clk, slow (ns)              0.425            0.474            not run          0.380
   Power, workload at typical (mW)         55.27            54.93            not run          55.21
   IR drop, worst rail                     0.053%           0.055%           not run          0.056%
   ======================================  ===============  ===============  ===============  ===============

Utilization by sign-off's count divides by the whole core, and the plan's
count, which the layout check gives, divides by the core less the keep-out.
Route-6 was judged on slack, electrical and clocks alone.
