..
   ----------------------------------------------------------------------------
   integration.rst
   Integration notes of rfix for the chip
   ----------------------------------------------------------------------------

=======================
rfix integration notes
=======================

1 Design
========

``rfix`` is the RFI excision and moment engine of the radar receiver, hardened
flat on IHP SG13G2 as one hard block. It takes samples on an AXI4-Stream slave
at its west edge and sends one 128-bit record per dwell on an AXI4-Stream
master at its east edge. The core clock ``clk`` runs at 120 MHz, and the
configuration ring has its own asynchronous 20 MHz clock ``ring_clk``. The
block contains five SRAMs and one supply pair (``VDD``, ``VSS``), and it uses
no layer above TopMetal1.

The block is built as two levels from one RTL and one flow: ``rfix`` (one
lane) and ``rfix16`` (two lanes). Both have the cell name
``rfix``, the same ports on the same sides, the same clocks, modes and port
budgets, and the same keep-out rule, layers and grid, so their views are
alternatives for one slot. The top instantiates one of them. The levels
differ in outline, keep-out, pin positions, power and throughput, as listed
below.

.. table:: Levels for the slot

   ==========  ==================  ==================  =============  ===============  ========
   Level       Outline (um)        Keep-out (um)       Records        Channels served  Power
   ==========  ==================  ==================  =============  ===============  ========
   ``rfix``    1802.88 x 1202.04   240.48 x 241.92     one per 384    13 of 16         54.4 mW
                                                       cycles
   ``rfix16``  1888.32 x 1258.74   252.00 x 253.26     one per 256    16 of 16         62.3 mW
                                                       cycles
   ==========  ==================  ==================  =============  ===============  ========

Power is sign-off's figure on the workload at the typical corner
(Section 11). Where a section gives no figure for ``rfix16``, its text and
figures hold for ``rfix`` alone.

Release 1.3 lowers that power to 40.97 mW at ``rfix`` (run route-16) and
to 50.87 mW at ``rfix16`` (run rfix16-route-12), and to 40.36 and
49.63 mW at the ECO levels (rfix-eco1-5, rfix16-eco1-5), all four signed
off, with the same outline, pins, clocks and budgets. Its pins are placed
from the frozen pin table of each level, and the pin table of both levels'
views equals Section 3.2 (``make views-pins-check`` in the release run).
Its Liberty models, netlists, SPEF and GDS are new. The later sections give
the figures of release 1.1 and 1.2 unless they name a run of 1.3.

Sign-off's verdict on ``rfix`` in run route-11 and on ``rfix16`` in run
rfix16-route-7 was SIGNOFF PASS, with 29 checks passed, none failed and five
not applicable at each level.

The figures of ``rfix`` come from run route-11, the ``rfix`` half of the
release run of 1.1 described below, unless another run is named, and its
views were built in that run. Release 1.0 gave the figures of route-9, and
route-11 rebuilt ``rfix`` for release 1.1 after the accumulator change for
two lanes, with its synthesized netlist proved equivalent to release 1.0's
by the proof of that release (``make rfix-unchanged`` up to release 1.2). The netlist is structurally different, so the
layout, the pin order and the timing of the views moved. Sign-off's figures
meet every limit of the specification: setup slack +0.404 ns at the slow
corner and hold slack +0.0096 ns at the fast corner in both modes, no slew,
capacitance or fanout pin over its limit, no DRC marker, LVS clean and
every port budget met.

The figures of ``rfix16`` come from run rfix16-route-7, the ``rfix16``
half of the release run of 1.1 (``make signoff LEVEL_CORES=7
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 4b87b9b in an empty
build folder), at the frozen outline, and its views were built in that run.
Sign-off's figures meet every limit of the specification: setup slack
+0.537 ns at the slow corner and hold slack +0.019 ns at the fast corner in
both modes, no slew, capacitance or fanout pin over its limit, no DRC
marker, LVS clean and every port budget met.

1.1 Views
---------

``make views`` writes the hand-off views of both levels, each into the
``views`` folder of its own flow build (``build/flow`` for ``rfix``,
``build/flow16`` for ``rfix16``), and ``make views-check`` reads one level's
views back against the RTL ports. Both levels have the same file names,
which are listed below.

.. table:: Hand-off views

   ===============================  ===========================================================
   File                             Content
   ===============================  ===========================================================
   ``rfix.gds``                     final layout with filler cells, SRAM and cell layouts merged
   ``rfix.lef``                     abstract with pins, obstructions and supply straps
   ``rfix_slow_1p08V_125C.lib``     timing model at 1.08 V and 125 C
   ``rfix_fast_1p32V_m40C.lib``     timing model at 1.32 V and -40 C
   ``rfix.v``                       netlist with supplies, filler cells and antenna diodes
   ``rfix_logic.v``                 netlist without physical cells, for simulation and timing
   ``rfix_slow_1p08V_125C.spef``    parasitics, maximum capacitance (1.12 of nominal)
   ``rfix_fast_1p32V_m40C.spef``    parasitics, minimum capacitance (0.88 of nominal)
   ``sdc/rfix_func.sdc``            functional mode constraints as sign-off reads them
   ``sdc/rfix_shift.sdc``           scan shift mode constraints as sign-off reads them
   ``sdc/rfix_common.sdc``          budgets, derates and crossings that both modes source
   ``sdc/rfix_*_resolved.sdc``      each mode as OpenSTA read it on the final layout
   ===============================  ===========================================================

The mode constraints source the sign-off command's procedures for port
budgets, which place each port delay against the register nearest the mean
clock arrival. The resolved files hold the same constraints with every name
and reference pin written out, and need nothing else.

Each Liberty model is written in a session of its own with only that corner's
libraries loaded, from the functional constraints without port drivers, since
a driver would be counted into every arc and the chip adds its own. Clocks are
propagated and the source latency is zero. The kit has no SRAM view at -40 C,
so the fast model uses the SRAMs' -55 C view. The parasitics are one OpenRCX
extraction with the kit's rules and the technology LEF's cut resistances,
scaled to each corner's capacitance as sign-off scales it.

1.2 Levels of ECO 1
-------------------

Release 1.2 adds two levels made by a metal-only ECO on the release
databases, ``rfix_eco1`` on ``rfix`` and ``rfix16_eco1`` on ``rfix16``. They
differ from their base levels only in the configuration that the core reset
restores, which is ``0x60A0`` with excision off in place of ``0x70A0``
(specification, Section 10). Their views are the ones to take for the new
default. Each is an alternative for the same slot as its base level, with the
same outline, keep-out, pins, clock tree and throughput.

The abstract of an ECO level equals its base level's, because no pin or
obstruction changes, and make checks this. The Liberty models, both
netlists, the SPEF files and the GDS are new and must be taken together. The
views keep the file names of Section 1.1 and are built by the targets below.

.. table:: Targets of the ECO 1 views

   ==================================  ==========================================================
   Target                              Result
   ==================================  ==========================================================
   ``make views``                      views of all four levels, each read back
   ``make eco1-views LEVEL=rfix``      views of ``rfix_eco1`` in ``build/flow/views_eco1``
   ``make eco1-views LEVEL=rfix16``    views of ``rfix16_eco1`` in ``build/flow16/views_eco1``
   ``make eco1-lef-check LEVEL=...``   the ECO level's abstract compared with its base level's
   ==================================  ==========================================================

The figures in the later sections are those of the base levels. In the
release run of 1.2 (runs rfix-eco1-3 and rfix16-eco1-3) the ECO levels gave
the same slack, port skew, clock latency and skew, SRAM leads, IR drop and
pins as their base levels, within 0.001 ns, and they differ in the figures
listed below.

.. table:: Figures of the ECO 1 levels that differ from their base levels

   ===================================  ======================  ======================
   Figure                               ``rfix_eco1``           ``rfix16_eco1``
   ===================================  ======================  ======================
   Nets rerouted against the base       4                       4
   Wire length against the base         +77 um                  +52 um
   Power, workload at typical           53.8 mW (54.4 mW)       61.0 mW (62.3 mW)
   ===================================  ======================  ======================

The power figures come from each level's own workload run, whose bench
writes its configuration over the ring before the traffic at the ECO
levels, with the base level's figure in parentheses.

2 Outline and layers
====================

The outline of ``rfix`` is a rectangle of 1802.88 x 1202.04 um with its
origin at the lower left corner. It was frozen at RTL freeze from the routed
area of run route-4, at 53% utilization of the core less the keep-out
(specification, Section 9.1). The outline of ``rfix16`` is 1888.32 x
1258.74 um, frozen in the same way from the routed area of run
rfix16-route-5 (specification, Section 9.10.1). It is 85.44 um wider and
56.70 um taller, so a slot that is to take either view must be sized for
``rfix16``. In both levels the core lies 10.08 um inside the west and east
edges and 11.34 um inside the south and north edges. The sides named in
this document hold for the R0 orientation, which the top must use, because
the interfaces are placed by side.

The layers are used as listed below.

.. table:: Layers

   ==============  ==========================================  ===========================================
   Layer           Block                                       Abstract
   ==============  ==========================================  ===========================================
   Metal1          cell rails, signals                         obstructed over the outline
   Metal2          signals, south pins                         obstructed over the outline
   Metal3          signals, west and east pins                 obstructed over the outline
   Metal4          signals, SRAM supply pins                   obstructed over the outline
   Metal5          signals, horizontal supply stripes          obstructed over the outline
   TopMetal1       vertical supply straps                      supply pins, obstructed over the outline
   TopMetal2       not used                                    obstructed in the keep-out only
   ==============  ==========================================  ===========================================

The abstract also obstructs every cut layer in the keep-out. The top reaches
each signal pin from outside the outline, since nothing can be routed over
the block below TopMetal2.

3 Pins
======

The block has 207 signal pins. The sample stream lies on the west edge, the
record stream on the east edge below the keep-out, and the clocks, resets,
ring and scan ports on the south edge. Pins on the west and east edges are on
Metal3 and those on the south edge on Metal2. Each pin is a 0.20 um wide shape
reaching 0.72 um into the outline.

The clock column gives the clock that times the port in the functional mode,
or in the shift mode where the port is timed only there. An asynchronous pin
is bounded by a maximum delay and has no hold check, and a static pin is held
by case analysis in both modes.

Both levels place each interface by the same rule, in a range measured from
the macros and the keep-out of the level's own outline (specification,
Section 9.5), and the pin placer orders the pins within their range by the
placed logic. The sample pins lie at the same heights in both levels. The
record pins lie on the level's own east edge, from 170.94 um up to
416.22 um in ``rfix`` and up to 404.46 um in ``rfix16``. The south pins of
``rfix16`` lie 38 to 85 um further east than those of ``rfix``, and the
order of the bits differs. The top must be routed to the pins of the level
that it places.

3.1 Pins of rfix
----------------

.. begin of the generated pin table of rfix

The tables below are generated from the abstract and the resolved
constraints of ``rfix`` by ``make views-pins``, which rewrites them.
Positions are the centres of the pin shapes in micrometres from the lower
left corner of the outline.

.. table:: Signal pins of rfix

   =================  =====  ======  =======  ======  =========  =====================
   Pin                Side   Layer   x (um)   y (um)  Direction  Clock
   =================  =====  ======  =======  ======  =========  =====================
   s_axis_tuser[12]   west   Metal3  0.36     365.82  input      clk
   s_axis_tuser[0]    west   Metal3  0.36     366.66  input      clk
   s_axis_tready      west   Metal3  0.36     367.50  output     clk
   s_axis_tuser[13]   west   Metal3  0.36     368.34  input      clk
   s_axis_tuser[10]   west   Metal3  0.36     369.18  input      clk
   s_axis_tuser[11]   west   Metal3  0.36     370.02  input      clk
   s_axis_tuser[14]   west   Metal3  0.36     370.86  input      clk
   s_axis_tuser[15]   west   Metal3  0.36     371.70  input      clk
   s_axis_tuser[1]    west   Metal3  0.36     372.54  input      clk
   s_axis_tdata[28]   west   Metal3  0.36     373.38  input      clk
   s_axis_tdata[30]   west   Metal3  0.36     374.22  input      clk
   s_axis_tdata[8]    west   Metal3  0.36     375.06  input      clk
   s_axis_tdata[3]    west   Metal3  0.36     375.90  input      clk
   s_axis_tdata[17]   west   Metal3  0.36     376.74  input      clk
   s_axis_tdata[5]    west   Metal3  0.36     377.58  input      clk
   s_axis_tdata[19]   west   Metal3  0.36     378.42  input      clk
   s_axis_tdata[27]   west   Metal3  0.36     379.26  input      clk
   s_axis_tdata[29]   west   Metal3  0.36     380.10  input      clk
   s_axis_tdata[24]   west   Metal3  0.36     380.94  input      clk
   s_axis_tdata[6]    west   Metal3  0.36     381.78  input      clk
   s_axis_tdata[4]    west   Metal3  0.36     382.62  input      clk
   s_axis_tdata[2]    west   Metal3  0.36     383.46  input      clk
   s_axis_tdata[9]    west   Metal3  0.36     384.30  input      clk
   s_axis_tdata[14]   west   Metal3  0.36     385.14  input      clk
   s_axis_tdata[20]   west   Metal3  0.36     385.98  input      clk
   s_axis_tdata[1]    west   Metal3  0.36     386.82  input      clk
   s_axis_tdata[18]   west   Metal3  0.36     387.66  input      clk
   s_axis_tdata[13]   west   Metal3  0.36     388.50  input      clk
   s_axis_tdata[22]   west   Metal3  0.36     389.34  input      clk
   s_axis_tdata[25]   west   Metal3  0.36     390.18  input      clk
   s_axis_tdata[12]   west   Metal3  0.36     391.02  input      clk
   s_axis_tdata[7]    west   Metal3  0.36     391.86  input      clk
   s_axis_tdata[16]   west   Metal3  0.36     392.70  input      clk
   s_axis_tdata[21]   west   Metal3  0.36     393.54  input      clk
   s_axis_tdata[11]   west   Metal3  0.36     394.38  input      clk
   s_axis_tdata[10]   west   Metal3  0.36     395.22  input      clk
   s_axis_tdata[15]   west   Metal3  0.36     396.06  input      clk
   s_axis_tdata[23]   west   Metal3  0.36     396.90  input      clk
   s_axis_tdata[26]   west   Metal3  0.36     397.74  input      clk
   s_axis_tdata[31]   west   Metal3  0.36     398.58  input      clk
   s_axis_tlast       west   Metal3  0.36     399.42  input      clk
   s_axis_tuser[2]    west   Metal3  0.36     400.26  input      clk
   s_axis_tuser[3]    west   Metal3  0.36     401.10  input      clk
   s_axis_tuser[4]    west   Metal3  0.36     401.94  input      clk
   s_axis_tuser[5]    west   Metal3  0.36     402.78  input      clk
   s_axis_tuser[6]    west   Metal3  0.36     403.62  input      clk
   s_axis_tuser[7]    west   Metal3  0.36     404.46  input      clk
   s_axis_tuser[8]    west   Metal3  0.36     405.30  input      clk
   s_axis_tuser[9]    west   Metal3  0.36     406.14  input      clk
   s_axis_tvalid      west   Metal3  0.36     406.98  input      clk
   s_axis_tdata[0]    west   Metal3  0.36     407.82  input      clk
   scan_en            south  Metal2  336.48   0.36    input      clk, ring_clk (shift)
   scan_in[0]         south  Metal2  385.44   0.36    input      clk (shift)
   scan_out[7]        south  Metal2  386.40   0.36    output     ring_clk (shift)
   scan_out[6]        south  Metal2  387.36   0.36    output     clk (shift)
   scan_out[5]        south  Metal2  388.32   0.36    output     clk (shift)
   scan_out[4]        south  Metal2  389.28   0.36    output     clk (shift)
   scan_out[3]        south  Metal2  390.24   0.36    output     clk (shift)
   scan_out[2]        south  Metal2  391.20   0.36    output     clk (shift)
   scan_out[1]        south  Metal2  392.16   0.36    output     clk (shift)
   scan_out[0]        south  Metal2  393.12   0.36    output     clk (shift)
   scan_mode          south  Metal2  394.08   0.36    input      static
   scan_in[7]         south  Metal2  395.04   0.36    input      ring_clk (shift)
   scan_in[6]         south  Metal2  396.00   0.36    input      clk (shift)
   scan_in[5]         south  Metal2  396.96   0.36    input      clk (shift)
   scan_in[4]         south  Metal2  397.92   0.36    input      clk (shift)
   scan_in[3]         south  Metal2  398.88   0.36    input      clk (shift)
   scan_in[2]         south  Metal2  399.84   0.36    input      clk (shift)
   scan_in[1]         south  Metal2  400.80   0.36    input      clk (shift)
   ring_clk           south  Metal2  700.32   0.36    input      clock
   ring_update        south  Metal2  701.28   0.36    input      ring_clk
   ring_shift         south  Metal2  702.24   0.36    input      ring_clk
   ring_rst_n         south  Metal2  703.20   0.36    input      asynchronous
   ring_dout          south  Metal2  704.16   0.36    output     ring_clk
   ring_din           south  Metal2  705.12   0.36    input      ring_clk
   clk                south  Metal2  749.28   0.36    input      clock
   rst_n              south  Metal2  868.32   0.36    input      asynchronous
   m_axis_tdata[33]   east   Metal3  1802.52  170.94  output     clk
   m_axis_tdata[50]   east   Metal3  1802.52  171.78  output     clk
   m_axis_tdata[15]   east   Metal3  1802.52  172.62  output     clk
   m_axis_tdata[11]   east   Metal3  1802.52  173.46  output     clk
   m_axis_tdata[9]    east   Metal3  1802.52  174.30  output     clk
   m_axis_tdata[72]   east   Metal3  1802.52  175.14  output     clk
   m_axis_tdata[79]   east   Metal3  1802.52  175.98  output     clk
   m_axis_tdata[47]   east   Metal3  1802.52  176.82  output     clk
   m_axis_tdata[69]   east   Metal3  1802.52  177.66  output     clk
   m_axis_tdata[82]   east   Metal3  1802.52  178.50  output     clk
   m_axis_tdata[27]   east   Metal3  1802.52  179.34  output     clk
   m_axis_tdata[121]  east   Metal3  1802.52  180.18  output     clk
   m_axis_tdata[40]   east   Metal3  1802.52  181.02  output     clk
   m_axis_tdata[37]   east   Metal3  1802.52  181.86  output     clk
   m_axis_tdata[35]   east   Metal3  1802.52  182.70  output     clk
   m_axis_tdata[39]   east   Metal3  1802.52  183.54  output     clk
   m_axis_tdata[2]    east   Metal3  1802.52  184.38  output     clk
   m_axis_tdata[24]   east   Metal3  1802.52  185.22  output     clk
   m_axis_tdata[76]   east   Metal3  1802.52  186.06  output     clk
   m_axis_tdata[81]   east   Metal3  1802.52  186.90  output     clk
   m_axis_tdata[21]   east   Metal3  1802.52  187.74  output     clk
   m_axis_tdata[10]   east   Metal3  1802.52  188.58  output     clk
   m_axis_tdata[65]   east   Metal3  1802.52  189.42  output     clk
   m_axis_tdata[66]   east   Metal3  1802.52  190.26  output     clk
   m_axis_tdata[85]   east   Metal3  1802.52  191.10  output     clk
   m_axis_tdata[71]   east   Metal3  1802.52  191.94  output     clk
   m_axis_tdata[20]   east   Metal3  1802.52  192.78  output     clk
   m_axis_tdata[43]   east   Metal3  1802.52  193.62  output     clk
   m_axis_tdata[13]   east   Metal3  1802.52  194.46  output     clk
   m_axis_tdata[6]    east   Metal3  1802.52  195.30  output     clk
   m_axis_tdata[48]   east   Metal3  1802.52  196.14  output     clk
   m_axis_tdata[117]  east   Metal3  1802.52  196.98  output     clk
   m_axis_tdata[18]   east   Metal3  1802.52  197.82  output     clk
   m_axis_tdata[8]    east   Metal3  1802.52  198.66  output     clk
   m_axis_tdata[80]   east   Metal3  1802.52  199.50  output     clk
   m_axis_tdata[112]  east   Metal3  1802.52  200.34  output     clk
   m_axis_tdata[29]   east   Metal3  1802.52  201.18  output     clk
   m_axis_tdata[4]    east   Metal3  1802.52  202.02  output     clk
   m_axis_tdata[75]   east   Metal3  1802.52  202.86  output     clk
   m_axis_tdata[122]  east   Metal3  1802.52  203.70  output     clk
   m_axis_tdata[32]   east   Metal3  1802.52  204.54  output     clk
   m_axis_tdata[14]   east   Metal3  1802.52  205.38  output     clk
   m_axis_tdata[17]   east   Metal3  1802.52  206.22  output     clk
   m_axis_tdata[74]   east   Metal3  1802.52  207.06  output     clk
   m_axis_tdata[22]   east   Metal3  1802.52  207.90  output     clk
   m_axis_tdata[25]   east   Metal3  1802.52  208.74  output     clk
   m_axis_tdata[70]   east   Metal3  1802.52  209.58  output     clk
   m_axis_tdata[49]   east   Metal3  1802.52  210.42  output     clk
   m_axis_tdata[30]   east   Metal3  1802.52  211.26  output     clk
   m_axis_tdata[34]   east   Metal3  1802.52  212.10  output     clk
   m_axis_tdata[3]    east   Metal3  1802.52  212.94  output     clk
   m_axis_tdata[44]   east   Metal3  1802.52  213.78  output     clk
   m_axis_tdata[53]   east   Metal3  1802.52  214.62  output     clk
   m_axis_tdata[67]   east   Metal3  1802.52  215.46  output     clk
   m_axis_tdata[73]   east   Metal3  1802.52  216.30  output     clk
   m_axis_tdata[7]    east   Metal3  1802.52  217.14  output     clk
   m_axis_tdata[84]   east   Metal3  1802.52  217.98  output     clk
   m_axis_tdata[55]   east   Metal3  1802.52  218.82  output     clk
   m_axis_tdata[115]  east   Metal3  1802.52  219.66  output     clk
   m_axis_tdata[119]  east   Metal3  1802.52  220.50  output     clk
   m_axis_tdata[12]   east   Metal3  1802.52  221.34  output     clk
   m_axis_tdata[16]   east   Metal3  1802.52  222.18  output     clk
   m_axis_tdata[87]   east   Metal3  1802.52  223.02  output     clk
   m_axis_tdata[31]   east   Metal3  1802.52  223.86  output     clk
   m_axis_tdata[23]   east   Metal3  1802.52  224.70  output     clk
   m_axis_tdata[1]    east   Metal3  1802.52  225.54  output     clk
   m_axis_tdata[36]   east   Metal3  1802.52  226.38  output     clk
   m_axis_tdata[42]   east   Metal3  1802.52  227.22  output     clk
   m_axis_tdata[125]  east   Metal3  1802.52  228.06  output     clk
   m_axis_tdata[38]   east   Metal3  1802.52  228.90  output     clk
   m_axis_tdata[5]    east   Metal3  1802.52  229.74  output     clk
   m_axis_tdata[113]  east   Metal3  1802.52  230.58  output     clk
   m_axis_tdata[19]   east   Metal3  1802.52  231.42  output     clk
   m_axis_tdata[95]   east   Metal3  1802.52  232.26  output     clk
   m_axis_tdata[28]   east   Metal3  1802.52  233.10  output     clk
   m_axis_tdata[41]   east   Metal3  1802.52  233.94  output     clk
   m_axis_tdata[26]   east   Metal3  1802.52  234.78  output     clk
   m_axis_tdata[59]   east   Metal3  1802.52  235.62  output     clk
   m_axis_tdata[64]   east   Metal3  1802.52  236.46  output     clk
   m_axis_tdata[0]    east   Metal3  1802.52  237.30  output     clk
   m_axis_tdata[46]   east   Metal3  1802.52  244.86  output     clk
   m_axis_tdata[118]  east   Metal3  1802.52  246.54  output     clk
   m_axis_tdata[61]   east   Metal3  1802.52  247.38  output     clk
   m_axis_tdata[63]   east   Metal3  1802.52  254.94  output     clk
   m_axis_tdata[68]   east   Metal3  1802.52  260.82  output     clk
   m_axis_tdata[56]   east   Metal3  1802.52  261.66  output     clk
   m_axis_tdata[126]  east   Metal3  1802.52  265.02  output     clk
   m_axis_tdata[52]   east   Metal3  1802.52  267.54  output     clk
   m_axis_tdata[51]   east   Metal3  1802.52  271.74  output     clk
   m_axis_tdata[91]   east   Metal3  1802.52  277.62  output     clk
   m_axis_tdata[114]  east   Metal3  1802.52  281.82  output     clk
   m_axis_tdata[78]   east   Metal3  1802.52  282.66  output     clk
   m_axis_tdata[77]   east   Metal3  1802.52  285.18  output     clk
   m_axis_tdata[120]  east   Metal3  1802.52  291.06  output     clk
   m_axis_tdata[88]   east   Metal3  1802.52  294.42  output     clk
   m_axis_tdata[45]   east   Metal3  1802.52  301.14  output     clk
   m_axis_tdata[93]   east   Metal3  1802.52  302.82  output     clk
   m_axis_tdata[83]   east   Metal3  1802.52  303.66  output     clk
   m_axis_tdata[116]  east   Metal3  1802.52  305.34  output     clk
   m_axis_tdata[58]   east   Metal3  1802.52  306.18  output     clk
   m_axis_tdata[54]   east   Metal3  1802.52  310.38  output     clk
   m_axis_tdata[60]   east   Metal3  1802.52  323.82  output     clk
   m_axis_tdata[86]   east   Metal3  1802.52  324.66  output     clk
   m_axis_tdata[90]   east   Metal3  1802.52  334.74  output     clk
   m_axis_tdata[62]   east   Metal3  1802.52  336.42  output     clk
   m_axis_tdata[57]   east   Metal3  1802.52  337.26  output     clk
   m_axis_tdata[89]   east   Metal3  1802.52  338.10  output     clk
   m_axis_tdata[94]   east   Metal3  1802.52  338.94  output     clk
   m_axis_tdata[92]   east   Metal3  1802.52  339.78  output     clk
   m_axis_tdata[106]  east   Metal3  1802.52  340.62  output     clk
   m_axis_tdata[100]  east   Metal3  1802.52  341.46  output     clk
   m_axis_tdata[108]  east   Metal3  1802.52  342.30  output     clk
   m_axis_tdata[101]  east   Metal3  1802.52  347.34  output     clk
   m_axis_tdata[107]  east   Metal3  1802.52  348.18  output     clk
   m_axis_tdata[124]  east   Metal3  1802.52  350.70  output     clk
   m_axis_tdata[127]  east   Metal3  1802.52  354.90  output     clk
   m_axis_tdata[105]  east   Metal3  1802.52  358.26  output     clk
   m_axis_tdata[103]  east   Metal3  1802.52  361.62  output     clk
   m_axis_tdata[123]  east   Metal3  1802.52  365.82  output     clk
   m_axis_tdata[104]  east   Metal3  1802.52  366.66  output     clk
   m_axis_tvalid      east   Metal3  1802.52  372.54  output     clk
   m_axis_tready      east   Metal3  1802.52  375.90  input      clk
   m_axis_tdata[97]   east   Metal3  1802.52  382.62  output     clk
   m_axis_tdata[111]  east   Metal3  1802.52  388.50  output     clk
   m_axis_tdata[102]  east   Metal3  1802.52  396.90  output     clk
   m_axis_tdata[99]   east   Metal3  1802.52  403.62  output     clk
   m_axis_tdata[96]   east   Metal3  1802.52  404.46  output     clk
   m_axis_tdata[98]   east   Metal3  1802.52  405.30  output     clk
   m_axis_tdata[109]  east   Metal3  1802.52  411.18  output     clk
   m_axis_tdata[110]  east   Metal3  1802.52  416.22  output     clk
   =================  =====  ======  =======  ======  =========  =====================

The supply straps run from the south edge to the north edge, except
those that end below the keep-out.

.. table:: Supply straps of rfix

   ===  =========  ======  ==========  ==========  ================  ==============  ==============
   Net  Layer      Straps  Width (um)  Pitch (um)  x range (um)      Below keep-out  Their top (um)
   ===  =========  ======  ==========  ==========  ================  ==============  ==============
   VDD  TopMetal1  59      2.20        30.24       31.66 to 1787.78  8               958.48
   VSS  TopMetal1  59      2.20        30.24       16.54 to 1772.66  8               958.48
   ===  =========  ======  ==========  ==========  ================  ==============  ==============

.. end of the generated pin table of rfix

3.2 Pins of rfix16
------------------

.. begin of the generated pin table of rfix16

The tables below are generated from the abstract and the resolved
constraints of ``rfix16`` by ``make LEVEL=rfix16 views-pins``, which
rewrites them. Positions are the centres of the pin shapes in micrometres
from the lower left corner of the outline.

.. table:: Signal pins of rfix16

   =================  =====  ======  =======  ======  =========  =====================
   Pin                Side   Layer   x (um)   y (um)  Direction  Clock
   =================  =====  ======  =======  ======  =========  =====================
   s_axis_tuser[14]   west   Metal3  0.36     365.82  input      clk
   s_axis_tuser[10]   west   Metal3  0.36     366.66  input      clk
   s_axis_tuser[11]   west   Metal3  0.36     367.50  input      clk
   s_axis_tuser[2]    west   Metal3  0.36     368.34  input      clk
   s_axis_tuser[12]   west   Metal3  0.36     369.18  input      clk
   s_axis_tuser[13]   west   Metal3  0.36     370.02  input      clk
   s_axis_tuser[15]   west   Metal3  0.36     370.86  input      clk
   s_axis_tuser[1]    west   Metal3  0.36     371.70  input      clk
   s_axis_tuser[3]    west   Metal3  0.36     372.54  input      clk
   s_axis_tuser[0]    west   Metal3  0.36     373.38  input      clk
   s_axis_tdata[27]   west   Metal3  0.36     374.22  input      clk
   s_axis_tdata[9]    west   Metal3  0.36     375.06  input      clk
   s_axis_tdata[12]   west   Metal3  0.36     375.90  input      clk
   s_axis_tdata[7]    west   Metal3  0.36     376.74  input      clk
   s_axis_tdata[26]   west   Metal3  0.36     377.58  input      clk
   s_axis_tdata[17]   west   Metal3  0.36     378.42  input      clk
   s_axis_tlast       west   Metal3  0.36     379.26  input      clk
   s_axis_tdata[30]   west   Metal3  0.36     380.10  input      clk
   s_axis_tdata[2]    west   Metal3  0.36     380.94  input      clk
   s_axis_tdata[4]    west   Metal3  0.36     381.78  input      clk
   s_axis_tdata[22]   west   Metal3  0.36     382.62  input      clk
   s_axis_tdata[15]   west   Metal3  0.36     383.46  input      clk
   s_axis_tdata[13]   west   Metal3  0.36     384.30  input      clk
   s_axis_tdata[16]   west   Metal3  0.36     385.14  input      clk
   s_axis_tdata[18]   west   Metal3  0.36     385.98  input      clk
   s_axis_tdata[8]    west   Metal3  0.36     386.82  input      clk
   s_axis_tdata[20]   west   Metal3  0.36     387.66  input      clk
   s_axis_tdata[6]    west   Metal3  0.36     388.50  input      clk
   s_axis_tdata[10]   west   Metal3  0.36     389.34  input      clk
   s_axis_tvalid      west   Metal3  0.36     390.18  input      clk
   s_axis_tdata[24]   west   Metal3  0.36     391.02  input      clk
   s_axis_tdata[11]   west   Metal3  0.36     391.86  input      clk
   s_axis_tready      west   Metal3  0.36     392.70  output     clk
   s_axis_tdata[19]   west   Metal3  0.36     393.54  input      clk
   s_axis_tdata[3]    west   Metal3  0.36     394.38  input      clk
   s_axis_tdata[5]    west   Metal3  0.36     395.22  input      clk
   s_axis_tdata[21]   west   Metal3  0.36     396.06  input      clk
   s_axis_tdata[25]   west   Metal3  0.36     396.90  input      clk
   s_axis_tdata[29]   west   Metal3  0.36     397.74  input      clk
   s_axis_tdata[23]   west   Metal3  0.36     398.58  input      clk
   s_axis_tdata[14]   west   Metal3  0.36     399.42  input      clk
   s_axis_tdata[28]   west   Metal3  0.36     400.26  input      clk
   s_axis_tdata[1]    west   Metal3  0.36     401.10  input      clk
   s_axis_tdata[31]   west   Metal3  0.36     401.94  input      clk
   s_axis_tuser[4]    west   Metal3  0.36     402.78  input      clk
   s_axis_tuser[5]    west   Metal3  0.36     403.62  input      clk
   s_axis_tuser[6]    west   Metal3  0.36     404.46  input      clk
   s_axis_tuser[7]    west   Metal3  0.36     405.30  input      clk
   s_axis_tuser[8]    west   Metal3  0.36     406.14  input      clk
   s_axis_tuser[9]    west   Metal3  0.36     406.98  input      clk
   s_axis_tdata[0]    west   Metal3  0.36     407.82  input      clk
   scan_en            south  Metal2  414.24   0.36    input      clk, ring_clk (shift)
   scan_in[0]         south  Metal2  423.84   0.36    input      clk (shift)
   scan_out[7]        south  Metal2  424.80   0.36    output     ring_clk (shift)
   scan_out[6]        south  Metal2  425.76   0.36    output     clk (shift)
   scan_out[5]        south  Metal2  426.72   0.36    output     clk (shift)
   scan_out[4]        south  Metal2  427.68   0.36    output     clk (shift)
   scan_out[3]        south  Metal2  428.64   0.36    output     clk (shift)
   scan_out[2]        south  Metal2  429.60   0.36    output     clk (shift)
   scan_out[1]        south  Metal2  430.56   0.36    output     clk (shift)
   scan_out[0]        south  Metal2  431.52   0.36    output     clk (shift)
   scan_mode          south  Metal2  432.48   0.36    input      static
   scan_in[7]         south  Metal2  433.44   0.36    input      ring_clk (shift)
   scan_in[6]         south  Metal2  434.40   0.36    input      clk (shift)
   scan_in[5]         south  Metal2  435.36   0.36    input      clk (shift)
   scan_in[4]         south  Metal2  436.32   0.36    input      clk (shift)
   scan_in[3]         south  Metal2  437.28   0.36    input      clk (shift)
   scan_in[2]         south  Metal2  438.24   0.36    input      clk (shift)
   scan_in[1]         south  Metal2  439.20   0.36    input      clk (shift)
   ring_clk           south  Metal2  768.48   0.36    input      clock
   ring_update        south  Metal2  769.44   0.36    input      ring_clk
   ring_shift         south  Metal2  770.40   0.36    input      ring_clk
   ring_rst_n         south  Metal2  771.36   0.36    input      asynchronous
   ring_dout          south  Metal2  772.32   0.36    output     ring_clk
   ring_din           south  Metal2  773.28   0.36    input      ring_clk
   clk                south  Metal2  822.24   0.36    input      clock
   rst_n              south  Metal2  953.76   0.36    input      asynchronous
   m_axis_tdata[15]   east   Metal3  1887.96  170.94  output     clk
   m_axis_tdata[42]   east   Metal3  1887.96  171.78  output     clk
   m_axis_tdata[8]    east   Metal3  1887.96  172.62  output     clk
   m_axis_tdata[16]   east   Metal3  1887.96  173.46  output     clk
   m_axis_tdata[56]   east   Metal3  1887.96  174.30  output     clk
   m_axis_tdata[69]   east   Metal3  1887.96  175.14  output     clk
   m_axis_tdata[66]   east   Metal3  1887.96  175.98  output     clk
   m_axis_tdata[9]    east   Metal3  1887.96  176.82  output     clk
   m_axis_tdata[83]   east   Metal3  1887.96  177.66  output     clk
   m_axis_tdata[28]   east   Metal3  1887.96  178.50  output     clk
   m_axis_tdata[5]    east   Metal3  1887.96  179.34  output     clk
   m_axis_tdata[71]   east   Metal3  1887.96  180.18  output     clk
   m_axis_tdata[81]   east   Metal3  1887.96  181.02  output     clk
   m_axis_tdata[13]   east   Metal3  1887.96  181.86  output     clk
   m_axis_tdata[37]   east   Metal3  1887.96  182.70  output     clk
   m_axis_tdata[26]   east   Metal3  1887.96  183.54  output     clk
   m_axis_tdata[22]   east   Metal3  1887.96  184.38  output     clk
   m_axis_tdata[49]   east   Metal3  1887.96  185.22  output     clk
   m_axis_tdata[51]   east   Metal3  1887.96  186.06  output     clk
   m_axis_tdata[1]    east   Metal3  1887.96  186.90  output     clk
   m_axis_tdata[19]   east   Metal3  1887.96  187.74  output     clk
   m_axis_tdata[12]   east   Metal3  1887.96  188.58  output     clk
   m_axis_tdata[45]   east   Metal3  1887.96  189.42  output     clk
   m_axis_tdata[7]    east   Metal3  1887.96  190.26  output     clk
   m_axis_tdata[70]   east   Metal3  1887.96  191.10  output     clk
   m_axis_tdata[47]   east   Metal3  1887.96  191.94  output     clk
   m_axis_tdata[75]   east   Metal3  1887.96  192.78  output     clk
   m_axis_tdata[31]   east   Metal3  1887.96  193.62  output     clk
   m_axis_tdata[76]   east   Metal3  1887.96  194.46  output     clk
   m_axis_tdata[40]   east   Metal3  1887.96  195.30  output     clk
   m_axis_tdata[82]   east   Metal3  1887.96  196.14  output     clk
   m_axis_tdata[84]   east   Metal3  1887.96  196.98  output     clk
   m_axis_tdata[58]   east   Metal3  1887.96  197.82  output     clk
   m_axis_tdata[90]   east   Metal3  1887.96  198.66  output     clk
   m_axis_tdata[74]   east   Metal3  1887.96  199.50  output     clk
   m_axis_tdata[11]   east   Metal3  1887.96  200.34  output     clk
   m_axis_tdata[93]   east   Metal3  1887.96  201.18  output     clk
   m_axis_tdata[50]   east   Metal3  1887.96  202.02  output     clk
   m_axis_tdata[20]   east   Metal3  1887.96  202.86  output     clk
   m_axis_tdata[24]   east   Metal3  1887.96  203.70  output     clk
   m_axis_tdata[59]   east   Metal3  1887.96  204.54  output     clk
   m_axis_tdata[29]   east   Metal3  1887.96  205.38  output     clk
   m_axis_tdata[35]   east   Metal3  1887.96  206.22  output     clk
   m_axis_tdata[27]   east   Metal3  1887.96  207.06  output     clk
   m_axis_tdata[43]   east   Metal3  1887.96  207.90  output     clk
   m_axis_tdata[46]   east   Metal3  1887.96  208.74  output     clk
   m_axis_tdata[91]   east   Metal3  1887.96  209.58  output     clk
   m_axis_tdata[52]   east   Metal3  1887.96  210.42  output     clk
   m_axis_tdata[57]   east   Metal3  1887.96  211.26  output     clk
   m_axis_tdata[86]   east   Metal3  1887.96  212.10  output     clk
   m_axis_tdata[39]   east   Metal3  1887.96  212.94  output     clk
   m_axis_tdata[6]    east   Metal3  1887.96  213.78  output     clk
   m_axis_tdata[72]   east   Metal3  1887.96  214.62  output     clk
   m_axis_tdata[77]   east   Metal3  1887.96  215.46  output     clk
   m_axis_tdata[80]   east   Metal3  1887.96  216.30  output     clk
   m_axis_tdata[61]   east   Metal3  1887.96  217.14  output     clk
   m_axis_tdata[78]   east   Metal3  1887.96  217.98  output     clk
   m_axis_tdata[89]   east   Metal3  1887.96  218.82  output     clk
   m_axis_tdata[113]  east   Metal3  1887.96  219.66  output     clk
   m_axis_tdata[95]   east   Metal3  1887.96  220.50  output     clk
   m_axis_tdata[21]   east   Metal3  1887.96  221.34  output     clk
   m_axis_tdata[14]   east   Metal3  1887.96  222.18  output     clk
   m_axis_tdata[119]  east   Metal3  1887.96  223.02  output     clk
   m_axis_tdata[23]   east   Metal3  1887.96  223.86  output     clk
   m_axis_tdata[34]   east   Metal3  1887.96  224.70  output     clk
   m_axis_tdata[55]   east   Metal3  1887.96  225.54  output     clk
   m_axis_tdata[18]   east   Metal3  1887.96  226.38  output     clk
   m_axis_tdata[85]   east   Metal3  1887.96  227.22  output     clk
   m_axis_tdata[44]   east   Metal3  1887.96  228.06  output     clk
   m_axis_tdata[63]   east   Metal3  1887.96  228.90  output     clk
   m_axis_tdata[79]   east   Metal3  1887.96  229.74  output     clk
   m_axis_tdata[88]   east   Metal3  1887.96  230.58  output     clk
   m_axis_tdata[117]  east   Metal3  1887.96  231.42  output     clk
   m_axis_tdata[17]   east   Metal3  1887.96  232.26  output     clk
   m_axis_tdata[38]   east   Metal3  1887.96  233.10  output     clk
   m_axis_tdata[54]   east   Metal3  1887.96  233.94  output     clk
   m_axis_tdata[67]   east   Metal3  1887.96  234.78  output     clk
   m_axis_tdata[48]   east   Metal3  1887.96  235.62  output     clk
   m_axis_tdata[30]   east   Metal3  1887.96  236.46  output     clk
   m_axis_tdata[10]   east   Metal3  1887.96  237.30  output     clk
   m_axis_tdata[97]   east   Metal3  1887.96  238.14  output     clk
   m_axis_tdata[100]  east   Metal3  1887.96  238.98  output     clk
   m_axis_tdata[87]   east   Metal3  1887.96  242.34  output     clk
   m_axis_tdata[2]    east   Metal3  1887.96  243.18  output     clk
   m_axis_tdata[62]   east   Metal3  1887.96  246.54  output     clk
   m_axis_tdata[60]   east   Metal3  1887.96  253.26  output     clk
   m_axis_tdata[98]   east   Metal3  1887.96  254.94  output     clk
   m_axis_tdata[101]  east   Metal3  1887.96  255.78  output     clk
   m_axis_tdata[25]   east   Metal3  1887.96  259.98  output     clk
   m_axis_tdata[102]  east   Metal3  1887.96  262.50  output     clk
   m_axis_tdata[32]   east   Metal3  1887.96  263.34  output     clk
   m_axis_tdata[4]    east   Metal3  1887.96  268.38  output     clk
   m_axis_tdata[122]  east   Metal3  1887.96  269.22  output     clk
   m_axis_tdata[106]  east   Metal3  1887.96  271.74  output     clk
   m_axis_tdata[3]    east   Metal3  1887.96  275.10  output     clk
   m_axis_tdata[112]  east   Metal3  1887.96  275.94  output     clk
   m_axis_tdata[96]   east   Metal3  1887.96  277.62  output     clk
   m_axis_tdata[121]  east   Metal3  1887.96  278.46  output     clk
   m_axis_tdata[125]  east   Metal3  1887.96  279.30  output     clk
   m_axis_tdata[118]  east   Metal3  1887.96  286.86  output     clk
   m_axis_tdata[68]   east   Metal3  1887.96  287.70  output     clk
   m_axis_tdata[36]   east   Metal3  1887.96  291.06  output     clk
   m_axis_tdata[0]    east   Metal3  1887.96  291.90  output     clk
   m_axis_tdata[103]  east   Metal3  1887.96  305.34  output     clk
   m_axis_tdata[73]   east   Metal3  1887.96  307.02  output     clk
   m_axis_tdata[115]  east   Metal3  1887.96  320.46  output     clk
   m_axis_tdata[116]  east   Metal3  1887.96  323.82  output     clk
   m_axis_tdata[33]   east   Metal3  1887.96  328.86  output     clk
   m_axis_tdata[94]   east   Metal3  1887.96  333.06  output     clk
   m_axis_tdata[99]   east   Metal3  1887.96  333.90  output     clk
   m_axis_tdata[114]  east   Metal3  1887.96  338.94  output     clk
   m_axis_tdata[64]   east   Metal3  1887.96  350.70  output     clk
   m_axis_tdata[92]   east   Metal3  1887.96  353.22  output     clk
   m_axis_tdata[120]  east   Metal3  1887.96  358.26  output     clk
   m_axis_tdata[53]   east   Metal3  1887.96  362.46  output     clk
   m_axis_tdata[65]   east   Metal3  1887.96  363.30  output     clk
   m_axis_tdata[105]  east   Metal3  1887.96  375.90  output     clk
   m_axis_tdata[104]  east   Metal3  1887.96  383.46  output     clk
   m_axis_tdata[126]  east   Metal3  1887.96  384.30  output     clk
   m_axis_tvalid      east   Metal3  1887.96  386.82  output     clk
   m_axis_tready      east   Metal3  1887.96  389.34  input      clk
   m_axis_tdata[108]  east   Metal3  1887.96  390.18  output     clk
   m_axis_tdata[109]  east   Metal3  1887.96  392.70  output     clk
   m_axis_tdata[41]   east   Metal3  1887.96  393.54  output     clk
   m_axis_tdata[107]  east   Metal3  1887.96  394.38  output     clk
   m_axis_tdata[111]  east   Metal3  1887.96  396.90  output     clk
   m_axis_tdata[127]  east   Metal3  1887.96  398.58  output     clk
   m_axis_tdata[110]  east   Metal3  1887.96  402.78  output     clk
   m_axis_tdata[124]  east   Metal3  1887.96  403.62  output     clk
   m_axis_tdata[123]  east   Metal3  1887.96  404.46  output     clk
   =================  =====  ======  =======  ======  =========  =====================

The supply straps run from the south edge to the north edge, except
those that end below the keep-out.

.. table:: Supply straps of rfix16

   ===  =========  ======  ==========  ==========  ================  ==============  ==============
   Net  Layer      Straps  Width (um)  Pitch (um)  x range (um)      Below keep-out  Their top (um)
   ===  =========  ======  ==========  ==========  ================  ==============  ==============
   VDD  TopMetal1  62      2.20        30.24       31.66 to 1878.50  9               1003.84
   VSS  TopMetal1  62      2.20        30.24       16.54 to 1863.38  8               1004.59
   ===  =========  ======  ==========  ==========  ================  ==============  ==============

.. end of the generated pin table of rfix16

4 Clocks
========

Both clocks come from the top, and the block has no clock generator or
divider. The clocks of each mode are listed below.

.. table:: Clocks

   ============  =========  =========  ======================  ====================
   Clock         func       shift      Uncertainty setup/hold  Source
   ============  =========  =========  ======================  ====================
   ``clk``       8.333 ns   50 ns      0.25 ns / 0.05 ns       top, sample clock
   ``ring_clk``  50 ns      50 ns      1.5 ns / 0.05 ns        top, ring host
   ============  =========  =========  ======================  ====================

``ring_clk`` is asynchronous to ``clk``, and the top needs no phase or
frequency relation between them. The configuration crosses by a four-phase
request and acknowledge, each through a two-flop synchronizer, and the words
that they qualify are held while they cross (specification, Section 4.1).
The status word is held across a core reset too, since a core reset of the
minimum length (Section 5) outlasts the ring's copying on an acknowledge from
before it.
The block's constraints bound each crossing to one ``clk`` period without
clock latency and without a hold check. The views carry no arc from one clock
to the other.

The clock insertion delays of the views are listed below for a rising edge,
from the clock pin to the earliest and the latest clock pin inside, with the
5% early and late derates of the constraints.

.. table:: Clock insertion delay in the views (route-11)

   ============  ===================  ===================
   Clock         slow_1p08V_125C      fast_1p32V_m40C
   ============  ===================  ===================
   ``clk``       1.21 to 1.93 ns      0.57 to 0.88 ns
   ``ring_clk``  0.35 to 0.37 ns      0.16 to 0.17 ns
   ============  ===================  ===================

Sign-off measured a skew of 0.396 ns on ``clk`` at the slow corner in
route-11, 0.038 ns at the port registers and a mean arrival of 1.938 ns at
the registers, against 0.464 and 0.134 ns in route-9 and a skew of 0.380 ns
in route-7. The register file's placement plan gathered its densest sinks
into one array, and the tree was not tuned again on that placement. The
detector's registers are the earliest sinks and the gated entries of the
register file the latest. In rfix16-route-7 sign-off measured a skew of 0.332 ns
on ``clk`` at the slow corner, 0.071 ns at the port registers and a mean
arrival of 1.542 ns at the registers, against 0.541, 0.128 and 1.818 ns in
rfix16-route-6. The tree of rfix16-route-7 was balanced on a clock wire
estimate fitted to the routed extraction of rfix16-route-5 (run record
rfix16 clock tree, Section 2). The insertion delays of ``rfix16``'s views
were not tabulated.

The port budgets count from the mean clock arrival at the block's registers,
so the top's tree must allow for this latency at the registers that talk to
the block. Section 8 gives the hold that it sets at the inputs.

5 Resets
========

Each reset is active low, asserts asynchronously and releases through a
two-flop reset synchronizer in its own domain. The minimum lengths cover the
synchronizers of both handshakes (specification, Section 8.2). The resets
are listed below.

.. table:: Resets

   ================  =================  ===========================================================
   Reset             Minimum length     Effect of this reset alone
   ================  =================  ===========================================================
   ``rst_n``         4 ``clk`` cycles   clears the ``clk`` domain and restores the default
                     and 3              configuration (``0x70A0`` at ``rfix`` and ``rfix16``,
                     ``ring_clk``       ``0x60A0`` at ``rfix_eco1`` and ``rfix16_eco1``),
                     cycles             ``s_axis_tready`` and ``m_axis_tvalid`` low, a ring
                                        request still pending at release is captured
   ``ring_rst_n``    4 ``ring_clk``     clears the ring register, its status register and the
                     cycles             request, ``ring_dout`` low, shift and update ignored,
                                        never causes a capture
   ================  =================  ===========================================================

A core reset must span at least four rising ``clk`` edges and three rising
``ring_clk`` edges (150 ns at the 50 ns ``ring_clk``), so ``ring_clk`` must run
while ``rst_n`` is low. A shorter core reset can let a configuration be
captured twice and the ring's status word be copied as it changes.

After ``rst_n`` rises, the internal reset releases at the second rising
``clk`` edge and ``s_axis_tready`` can rise at the third. After ``ring_rst_n``
rises, the ring ignores ``ring_shift`` and ``ring_update`` at the first two
rising ``ring_clk`` edges and accepts them from the third. A record on
``m_axis_tdata`` when ``rst_n`` falls may or may not have been taken, since
``m_axis_tdata`` has no reset. The records of dwells inside the block are lost.
A ring reset alone leaves the configuration in use, and a core reset alone
leaves the ring register as it is.

6 Configuration ring
====================

The ring is a 32-bit shift register on ``ring_clk``. Bits 15:0 hold the
configuration and bits 31:16 the status, whose bit map is given in the
specification, Section 4. A host writes a configuration as follows.

1. Shift 32 bits in with ``ring_shift`` high, bit 0 first.
2. Pulse ``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low.
3. Shift 32 bits out, reading bit 31 (``busy``) as the 32nd bit.
4. If ``busy`` is set, repeat from step 1.

``busy`` is set when the update found the previous transfer into ``clk``
still in progress. Such an update is refused as a whole, so the shadow and
the configuration in use stay as they were. The other status bits loaded at
an update hold the snapshot of the previous completed transfer, so they lag
by one update. A captured configuration takes effect at the next tile, so
every record is computed with one configuration, and the first record with a
new one has its ``new_config`` flag set. ``ring_update`` together with
``ring_shift`` is a shift only.

7 Port budgets and loads
========================

Every budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, and applies to both directions of a
handshake. Every input was closed with a ``sg13g2_buf_4`` driver, every
output with 10 fF and the record outputs with 20 fF. The minimum delay of
every budget is 0. The budgets are listed below.

.. table:: Port budgets

   =====================================================  ============  ======  =====  =====
   Ports                                                  Clock         Budget  Load   Modes
   =====================================================  ============  ======  =====  =====
   ``s_axis_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``  ``clk``       3.3 ns  input  both
   ``s_axis_tready``                                      ``clk``       3.3 ns  10 fF  both
   ``m_axis_tdata``, ``m_axis_tvalid``                    ``clk``       4.6 ns  20 fF  both
   ``m_axis_tready``                                      ``clk``       4.6 ns  input  both
   ``ring_din``, ``ring_shift``, ``ring_update``          ``ring_clk``  22 ns   input  both
   ``ring_dout``                                          ``ring_clk``  22 ns   10 fF  both
   ``scan_en``                                            both clocks   22 ns   input  shift
   ``scan_in[6:0]``                                       ``clk``       22 ns   input  shift
   ``scan_out[6:0]``                                      ``clk``       22 ns   10 fF  shift
   ``scan_in[7]``                                         ``ring_clk``  22 ns   input  shift
   ``scan_out[7]``                                        ``ring_clk``  22 ns   10 fF  shift
   ``scan_mode``                                          static        none    input  both
   =====================================================  ============  ======  =====  =====

``m_axis_tready`` drives the load enable of the output register through a
buffer tree, so it is not registered at the port. The other stream outputs
come straight from registers.

8 Port timing in the views
==========================

The worst arcs of each interface in the Liberty views are listed below,
against a rising edge at the block's clock pin. Setup and hold are the
largest constraint over the pins, and clock to output is the range over the
pins and both data edges at the load of Section 7.

.. table:: Port arcs of the views (route-11)

   ======================================  ================  ================  ================
   Ports                                   Arc               slow_1p08V_125C   fast_1p32V_m40C
   ======================================  ================  ================  ================
   ``s_axis_*`` inputs                     setup             1.14 ns           0.24 ns
   ``s_axis_*`` inputs                     hold              1.26 ns           0.60 ns
   ``s_axis_tready``                       clock to output   2.72 to 2.81 ns   1.17 to 1.20 ns
   ``m_axis_tready``                       setup             0.56 ns           0.09 ns
   ``m_axis_tready``                       hold              0.99 ns           0.50 ns
   ``m_axis_tdata``, ``m_axis_tvalid``     clock to output   2.33 to 2.62 ns   1.05 to 1.16 ns
   ``ring_din``, ``_shift``, ``_update``   setup             1.92 ns           0.71 ns
   ``ring_din``, ``_shift``, ``_update``   hold              -0.33 ns          -0.10 ns
   ``ring_dout``                           clock to output   0.94 to 0.96 ns   0.40 to 0.41 ns
   ======================================  ================  ================  ================

The input hold figures are close to the insertion delay of ``clk``, because
the port registers sit at the edges. A top register that feeds these inputs
meets hold only where its clock arrival, clock to output and wire delay add up
to more than the hold figure, counted from the edge at the block's clock pin.

9 Keep-out
==========

The keep-out is the north-east corner of the outline. It is at least a
fifth of the outline height on each side, rounded outward to the site and
row grid, so its size follows the level's outline. It serves the adjacent
process monitor. The block holds no rows, cells, macros, pins or wires there
on any layer. The keep-out of each level is listed below.

.. table:: Keep-out by level

   ==========  =====================  ===================  =======================
   Level       Lower left (um)        Size (um)            Supply straps end below
   ==========  =====================  ===================  =======================
   ``rfix``    1562.40, 960.12        240.48 x 241.92      1.64 um
   ``rfix16``  1636.32, 1005.48       252.00 x 253.26      0.89 to 1.64 um
   ==========  =====================  ===================  =======================

Each keep-out reaches the north-east corner of its own outline. With the
lower left corners of both outlines at one point of the slot, the keep-out
of ``rfix16`` lies inside the area that ``rfix`` leaves free, its keep-out
and the margin beyond its outline, so a process monitor placed in
``rfix16``'s keep-out suits either view.

The abstract obstructs the keep-out on every metal and cut layer, TopMetal2
included, so the top's placer and router keep its cells, macros and wires
out of it as the requirements demand. The top's TopMetal2 straps must pass
around it.

10 Supply connection
====================

The block has one supply pair. ``VDD`` feeds the cells and both the
periphery and the array of every SRAM, and ``VSS`` is the common ground.
The supply pins are the vertical TopMetal1 straps of the block's grid, which
the abstract lists as pins of ``VDD`` (use power) and ``VSS`` (use ground).
They alternate, 15.12 um apart, and their figures are given in the supply
strap table of Section 3.

TopMetal2 is left to the top. The top joins the straps from horizontal
TopMetal2 straps with a TopVia2 array at every crossing, and it must feed
every strap, since the block's drop figure (Section 11) assumes that. A
TopVia2 cut is 0.9 um with 0.5 um of TopMetal1 enclosure (kit rules TV2.a
and TV2.c), so a 2.2 um strap takes one cut across. In OpenROAD, a macro grid
on the block's instance that only connects TopMetal1 to TopMetal2 serves.
This has not been tried with this block.

The kit's rule TM2.bR (kit DRC deck, section 5.25, a recommended rule)
requires 5.0 um between TopMetal2 lines where at least one of them is wider
than 5.0 um and they run side by side for more than 50.0 um. Otherwise the
minimum space is 2.0 um (TM2.b). The requirements hold the top's power straps
and rings to TM2.bR, and the top must measure it on its own layout, because
the block has no TopMetal2 to check.

11 IR drop and power
====================

The static IR drop limit is 3% of the supply on each rail, shared by the block
and the top, since their drops add. The block's own drop is listed below. It
was computed by sign-off from the workload's power at the typical corner
(1.20 V) with every TopMetal1 pin shape held at the ideal supply, so it
leaves out the drop along the straps that the top's feed causes.

.. table:: Static IR drop of the block

   ======  ====================  ====================
   Rail    ``rfix``, route-11    ``rfix16``, route-7
   ======  ====================  ====================
   VDD     0.042%, 0.501 mV      0.056%, 0.668 mV
   VSS     0.055%, 0.662 mV      0.066%, 0.787 mV
   ======  ====================  ====================

The top therefore has at least 2.93% of the supply on each rail for its own
grid, bumps or pads and the block's straps, whichever level it places.

The power on the workload (the sustained run of the top-level testbench, in
the functional mode) is listed below. Only the typical corner (1.20 V, 25 C)
was measured. The slow and fast corners and the shift mode have not been
measured.

.. table:: Power on the workload, typical corner, func

   ==============================  ====================  ====================
   Part                            ``rfix``, route-11    ``rfix16``, route-7
   ==============================  ====================  ====================
   Internal                        39.64 mW              45.67 mW
   Switching                       14.77 mW              16.58 mW
   Leakage                         0.012 mW              0.013 mW
   Total                           54.43 mW              62.26 mW
   ==============================  ====================  ====================

The workload is the same test of the testbench at both levels. ``rfix16``
sends a record every 256 cycles and finishes it in 112,966 ns against
164,666 ns for ``rfix``, spending 7,033 nJ on it against 8,962 nJ.

12 Density fill
===============

The layout contains filler cells in every free site of the rows, which the
flow places after detailed routing, and no decap cells. The flow adds no
metal or active fill. The kit's density deck, run on the route-9 layout alone,
reports the densities below against the kit's global minimum. It was not run
again on the layout of route-11.

.. table:: Global density of the block without fill (route-9)

   ==========  =========  =========
   Layer       Density    Minimum
   ==========  =========  =========
   Activ       32.9%      35%
   Metal1      25.3%      35%
   Metal2      12.1%      35%
   Metal3      16.2%      35%
   Metal4      11.0%      35%
   Metal5      16.2%      35%
   TopMetal1   14.0%      25%
   TopMetal2   0%         25%
   ==========  =========  =========

The local windows of 800 um on Metal1 to Metal5 also fall below their 25%
minimum. Metal and active fill is therefore needed, and it is left to the
chip. The kit's filler script fills the area inside the seal ring, so it runs
on the chip's layout, and it leaves out shapes on the kit's no-fill layers,
which can keep the keep-out free if the process monitor needs that.

13 Scan
=======

The block has full scan with mux-D flops in eight chains, inserted by the
flow. The chains are listed below.

.. table:: Scan chains

   =======  ============  ===================  ===================  ===============================
   Chain    Shift clock   Flops, ``rfix``      Flops, ``rfix16``    Ports
   =======  ============  ===================  ===================  ===============================
   0 to 6   ``clk``       695 or 696           745 or 746           ``scan_in[n]``, ``scan_out[n]``
   7        ``ring_clk``  68                   68                   ``scan_in[7]``, ``scan_out[7]``
   =======  ============  ===================  ===================  ===============================

``scan_mode`` is held high for the whole test. It bypasses both reset
synchronizers, so ``rst_n`` and ``ring_rst_n`` then reach the flops directly
and must be held high while shifting. ``scan_en`` high shifts every chain at
each rising edge of its clock, and ``scan_en`` low captures. Both shift
clocks have a period of 50 ns and may run together, and a full load takes
696 cycles in ``rfix`` and 746 in ``rfix16``. ``scan_en`` also opens every
clock gate. ``scan_out`` is low while ``scan_mode`` is low, so it is
constant in operation. ``scan_mode`` and ``scan_en`` must be tied low or
driven low by the chip's test controller in normal use.

``scan_en`` is timed in the shift mode against both shift clocks with the
22 ns budget of Section 7, and the functional mode holds it low by case
analysis. Sign-off's worst shift setup path, from ``scan_en`` to a register
file entry, has 20.82 ns of slack at the slow corner (20.42 ns in
rfix16-route-7, into the first flop of the ring reset synchronizer).

The shift simulation of route-11's final netlist passed through every chain
(4,937 scan flops, no bit in error), and so did that of rfix16-route-7
(5,284 scan flops). The chain order is held only in the netlist, no scan
definition file is written, and no test patterns have been generated.

14 SRAMs
========

The five SRAMs are the kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (input
buffer) and ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (four tile SRAMs). Their test
and delay inputs are tied inside the block as listed below, so the chip has
no access to the SRAMs' BIST port.

.. table:: Tied SRAM inputs

   ==============================================  ========  ===============================
   Pins                                            Tied to   Reason
   ==============================================  ========  ===============================
   ``A_BIST_EN``, ``A_BIST_CLK``                   0         BIST port idle
   ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``  0         BIST port idle
   ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``  0         BIST port idle
   ``A_BM``                                        all ones  full bit mask on every write
   ``A_DLY``                                       1         as the kit's datasheet requires
   ==============================================  ========  ===============================

15 Throughput
=============

The block is built with ``LANES = 1``, so the detector and accumulator take
one bin per cycle and their three passes over a tile take 384 cycles. The
workload run of the top-level testbench measures 384.00 cycles per record,
the specification's one-lane figure, since the detector starts the next
tile in the cycle after the last read of the current one. At 120 MHz
and 128 samples per dwell that carries about 39 MS/s, so 13 of the 16
channels (3 MS/s each) fit.

With ``LANES = 2`` (level ``rfix16``) the passes take 192 cycles, and the
workload run of rfix16-route-7 measures 256.00 cycles per record, the
specification's two-lane figure, so all 16 channels fit with a record every
256 cycles against the 320 that they need. The level has its own outline,
since its 54,003 synthesized cells in rfix16-route-7 and their repair do
not fit ``rfix``'s at 53%.

16 What was checked
===================

``make views-check`` passed on the views of route-11 and of
rfix16-route-7, each in its run's own checks. It reads every view back and compares it
with the RTL ports: each pin in the abstract on its side and layer, every
port in both Liberty models with setup, hold or clock-to-output arcs against
its clock wherever the functional constraints time it, both netlists, every
net of the netlist in both SPEF files with their capacitance scales, and
every port label in the GDS. ``make views-check-damaged`` showed on the
views of both levels that the check fails on a pin moved to the wrong side,
a missing setup arc and a missing SPEF net. The shift simulation of
Section 13 ran on the netlist of the same build, and the density deck of
Section 12 on route-9's layout only. The density deck has not been run on
``rfix16``.

The views have not been read by a chip-level flow, so the abstract's pin
access, the TopMetal2 connection and the models' agreement with flat timing
of the chip are not yet checked. Power at the slow and fast corners and in the
shift mode has not been measured.
