..
   ----------------------------------------------------------------------------
   eco1.rst
   Metal-only ECO 1 on rfix and rfix16
   ----------------------------------------------------------------------------

================
ECO 1 run record
================

ECO 1 makes the core reset load the configuration ``0x60A0`` in place of
``0x70A0``, so excision is off until the host writes a configuration
(Section 10 of the specification). It is a metal-only change on the final
databases of ``rfix`` and ``rfix16`` as release 1.1 built them, made by
``eco/eco1/eco1.tcl`` and the scripts beside it (``make eco1``). The
testbench and vector side is recorded in the run record of the ECO 1
bench.

1 Register as built
===================

The script finds ``u_config_ring.pending[12]`` by name and follows its pins
by query. Both levels built it the same way, as listed below from the
script's report (``eco1_register.txt``). Synthesis stored the inverted bit,
because the register resets to 1 and the kit's scan flop resets to 0.

.. table:: The register and its cells in the release databases

   ===============  ===============================================  ===============================================
   Item             ``rfix``                                         ``rfix16``
   ===============  ===============================================  ===============================================
   flop             ``pending[12]``, ``sg13g2_sdfrbpq_1``,           the same, reset from
                    reset from ``net13508``                          ``u_core_reset_tree_1_22``
   stored bit       ``_016_`` on Q = not ``pending[12]``, no         the same
                    ``Q_N`` pin
   data             ``_559_`` (o21ai) and ``_558_`` (nand2),         the same
                    D = select ? Q : not A1
   shadow bit       ``shadow[12]`` on A1                             ``net19379``, a repair buffer after
                                                                     ``shadow[12]``, on A1
   output           ``_304_`` (inv) on Q drives                      ``_304_`` drives ``config_excise`` to
                    ``config_excise`` to ``u_detector._8156_/B``     ``u_detector._13997_/B``
   scan             Q to ``u_detector.flags[35]/SCD``                Q to ``u_detector.tile_k[1]/SCD``
   ===============  ===============================================  ===============================================

Cell names without a unit prefix belong to ``u_config_ring``.

2 Reconnection
==============

Four pins move, and no cell is added, removed, moved or resized. The flop
then stores ``pending[12]`` itself, so its reset gives ``excise`` 0. The
free inverter turns the shadow bit round for A1, so D = select ? Q :
``shadow[12]``, and Q drives the detector directly. The NAND and the scan
chain keep their pins, and a chain now shifts the true bit. The lines below
are the script's report (``eco1_changes.txt``) of ``rfix``; at ``rfix16`` the
detector pin is ``u_detector._13997_/B`` and the shadow bit net is
``net19379``.

.. code-block:: text

   u_detector._8156_/B (sg13g2_nand2_1)      config_excise                -> u_config_ring._016_
   u_config_ring._304_/A (sg13g2_inv_1)      u_config_ring._016_          -> u_config_ring.shadow[12]
   u_config_ring._304_/Y (sg13g2_inv_1)      config_excise                -> u_config_ring.shadow_inverted[12]
   u_config_ring._559_/A1 (sg13g2_o21ai_1)   u_config_ring.shadow[12]     -> u_config_ring.shadow_inverted[12]
   net config_excise removed, since it has no pins left

The three changed nets are the Q net ``_016_``, the shadow bit net and the
new ``shadow_inverted[12]``.

3 Trial
=======

3.1 Whole-database routing
--------------------------

The first trial destroyed the wiring of the three nets, ran incremental
global routing and then the detailed router on the whole database with
the flow's arguments, as the timing ECO stage does. The router read the
guides of every net, assigned tracks for all of them and rewrote wiring far
from the register. Comparing the DEF of the start and of the result net by
net (``eco/eco1/moved_nets.py``) gave the figures below.

.. table:: First trial, whole-database routing

   =================================  ============================  ==============================
   Figure                             ``rfix``                      ``rfix16``
   =================================  ============================  ==============================
   nets reconnected                   3                             3
   other nets moved by the router     not counted (stopped)         153, 95 of them clock nets
   antenna check after routing        1 net: ``read1_data[13]``,    0 nets
                                      Metal4 cumulative ratio
                                      272.89 against 200
   worst hold change on a moved net   not timed                     -0.0137 ns at fast
                                                                    (``clknet_0_u_regfile.g_entry[8].entry_clk``)
   worst setup change on a moved net  not timed                     -0.0833 ns at slow
                                                                    (``clknet_0_ring_clk_fan021135``)
   =================================  ============================  ==============================

On the clock nets the router dropped the ``TAPER`` of the non-default rule's
pin segments, so they became full width at the pins. The moved scan net of
``rfix`` had met the antenna rule in the release database, and a diode to
mend it would be an added cell. A hold loss of 0.014 ns is more than
``rfix``'s margin of +0.010 ns at fast, and a metal-only ECO has no cell to
repair it. The slack table of the moved nets at ``rfix16`` was written by
``make eco1-nets`` on that trial.

3.2 Held routing
----------------

The script now routes the three nets with every other net held. In a copy
of the patched database each other signal net's wiring becomes special
wiring of the same shapes, read from the patched DEF with each segment's
width, extension and patch, and its guides are dropped. That copy is
written as DEF and read into a new database from the kit's LEF, because
the router crashed (signal 11 in ``dbITerm::setAccessPoint``) when it
wrote pin access points back into a copy of the routed database. Global
and detailed routing then see only the three nets. Their new wiring is
written into the patched database net by net, which keeps every other
wire as built, and the antenna check and placement check run on the
result. The second trial gave the figures below.

.. table:: Second trial, held routing

   =================================  ==================================  ==================================
   Figure                             ``rfix``                            ``rfix16``
   =================================  ==================================  ==================================
   nets reconnected                   3                                   3
   other nets moved                   0                                   0
   detailed routing                   0 violations, 3 s                   0 violations, 7 s
   wire of the three nets             Metal2 66 um, Metal3 217 um,        Metal2 51 um, Metal3 61 um,
                                      23 vias                             Metal4 5 um, Metal5 614 um, 30 vias
   antenna check                      0 nets                              0 nets
   ``nets_rerouted`` (sign-off)       4                                   4
   =================================  ==================================  ==================================

Sign-off counts the three nets and the removed ``config_excise``, so the
bound on ``nets_rerouted`` is 4 at both levels. Since no other net is
routed, a later run can only move the three nets' own wiring.

The slack through the changed nets before and after, at both corners in
the functional mode, is listed below from the second trial (``make
eco1-nets``). The new net has no hold check, because its path starts at the
shadow register of ``ring_clk`` and ends at a ``clk`` register, a crossing
that the constraints time by its maximum delay only.

.. table:: Worst slack through the changed nets, second trial (ns)

   =========================  ======  ================  ================  ================  ================
   Net                        Level   Setup slow        Hold slow         Setup fast        Hold fast
   =========================  ======  ================  ================  ================  ================
   Q net ``_016_``            rfix    +6.666 / +6.741   +0.470 / +0.515   +7.521 / +7.546   +0.152 / +0.166
   ``shadow[12]``             rfix    +7.365 / +7.220   +0.590 / +0.598   +7.947 / +7.899   +0.202 / +0.204
   ``shadow_inverted[12]``    rfix    new / +7.220      new / none        new / +7.899      new / none
   Q net ``_016_``            rfix16  +6.744 / +6.887   +0.495 / +0.515   +7.523 / +7.546   +0.184 / +0.190
   ``net19379``               rfix16  +6.935 / +6.902   +1.009 / +0.944   +7.803 / +7.785   +0.342 / +0.327
   ``shadow_inverted[12]``    rfix16  new / +6.902      new / none        new / +7.785      new / none
   =========================  ======  ================  ================  ================  ================

4 Release run
=============

The release run of 1.2 (``runs/release.rst``) rebuilt ``rfix`` and
``rfix16`` from a fresh clone, made the ECO on their final databases with
three threads, and signed off all four levels. The ECO gave the same
reconnections, the same wiring of the three nets and the same slack through
them as the second trial. The table compares each ECO level with its base
level in that run, with sign-off's figures.

.. table:: Base and ECO levels in the release run of 1.2

   =================================  ===============  ===============  =================  =================
   Figure                             route-12         rfix-eco1-3      rfix16-route-8     rfix16-eco1-3
                                      (``rfix``)       (``rfix_eco1``)  (``rfix16``)       (``rfix16_eco1``)
   =================================  ===============  ===============  =================  =================
   Verdict                            SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS       SIGNOFF PASS
   Setup slack, slow                  +0.404134 ns     +0.404134 ns     +0.536599 ns       +0.536597 ns
   Hold slack, fast                   +0.009566 ns     +0.009566 ns     +0.019020 ns       +0.019019 ns
   Hold slack, slow                   +0.098391 ns     +0.098390 ns     +0.129726 ns       +0.129726 ns
   Cells added, removed, resized,     not judged       0, 0, 0, 0       not judged         0, 0, 0, 0
   moved
   Nets rerouted                      not judged       4                not judged         4
   Wire length                        2,889,191 um     2,889,268 um     3,334,740 um       3,334,792 um
   DRC markers (862 rules)            0                0                0                  0
   LVS                                clean            clean            clean              clean
   Static IR drop, worst rail         0.0552%          0.0548%          0.0656%            0.0655%
   Power, workload at typical         54.43 mW         53.78 mW         62.26 mW           60.99 mW
   Synthesized cells                  50,049           50,044           54,003             53,998
   =================================  ===============  ===============  =================  =================

The frozen check passed all seven items at both ECO levels: ports, pins,
pin order, outline, base layers, clock tree and TopMetal1 show 0 changes.
Equivalence compared each ECO netlist with the patched copy's synthesis,
and ``rtl`` with the patched RTL, and both passed. The synthesized cell
counts are those of the patched copy, where the register no longer needs
its inverting logic. Power comes from the workload run of each level's own
bench, and the patched bench writes its configuration over the ring before
the traffic starts. The difference was not analysed further.

The pictures show the register and the changed nets in the final database
of each ECO level, with changed cells in yellow.

.. figure:: eco1_nets_rfix.png

   ``rfix_eco1``: Q net ``_016_`` red, ``shadow[12]`` blue,
   ``shadow_inverted[12]`` green.

.. figure:: eco1_nets_rfix16.png

   ``rfix16_eco1``: Q net ``_016_`` red, ``shadow_inverted[12]`` blue, the
   buffered shadow bit ``net19379`` green, which runs west to its other
   loads.

Every one of the project's own checks passed at both ECO levels in the
release run, each with its damaged input failing: the four-state reset
check, the scan shift simulation and the FFT no-stall simulation in the
patched copy, and the clock report, layout check, register file report,
views check, path triage and the comparison of the abstract with the base
level's on the ECO database. Their figures equal the base levels', as the
lines below show for the slow corner.

.. code-block:: text

   rfix_eco1    slow func 4869 clock pins, skew 0.418 ns, least SRAM lead 0.406 ns
   rfix16_eco1  slow func 5216 clock pins, skew 0.359 ns, least SRAM lead 0.460 ns
   rfix_eco1    utilization 53.7%, REGFILE read slack 1.833 ns, write slack 0.960 ns
   rfix16_eco1  utilization 52.3%, REGFILE read slack 4.181 ns, write slack 1.752 ns
   ECO1 LEF PASS: build/flow/views_eco1/rfix.lef equals build/flow/views/rfix.lef

5 Not checked
=============

- The held routing treats every other net as fixed special wiring, so the
  router spaces the three nets from those shapes by the rules of special
  nets. Sign-off's DRC on the final GDS is the check of the result.
- The kit's extra DRC rules were not run, as for the base levels.
- The functional fallback of Section 10.4 of the specification was not
  needed and was not built.
