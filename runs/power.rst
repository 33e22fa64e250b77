..
   ----------------------------------------------------------------------------
   power.rst
   Power breakdown, fixes and screening of release 1.3
   ----------------------------------------------------------------------------

======================
Power run record (1.3)
======================

Release 1.3 must bring the workload power of ``rfix`` from 54.43 mW to at
most 48.98 mW and that of ``rfix16`` from 62.26 mW to at most 56.03 mW,
with the same function, clock, outline and pins. The figure is sign-off's
``power_mw``: the locked testbench's workload run on the final netlist,
typical corner, functional mode, extracted parasitics.

1 Breakdown of release 1.2
==========================

The breakdown was made on the final databases of release 1.2 (route-12 and
rfix16-route-8, from the release run) with the activity that sign-off's
power check used. ``flow/power_breakdown.py`` reads sign-off's figures
(``report.json``), its per-instance table (``power/instances.tsv``), its
activity and the final netlist, and fails if the instances do not sum to
``power_mw`` within 0.01 mW. It traces every clock pin through buffers and
inverters to its port or clock gate.

Sign-off's groups are given below in mW. Internal, switching and leakage
split the same total another way.

.. table:: Groups of release 1.2

   =============  ==========  ============
   Group          ``rfix``    ``rfix16``
   =============  ==========  ============
   clock          20.22       21.02
   sequential     21.70       23.84
   combinational  9.44        11.37
   macro          3.07        6.02
   total          54.43       62.26
   internal       39.64       45.67
   switching      14.77       16.58
   leakage        0.01        0.01
   =============  ==========  ============

The per-instance table summed by unit follows. Clock tree cells (buffers,
inverters and dummy loads of the tree) are one line, and each unit's line
holds its flops and logic.

.. table:: Power by unit in mW, release 1.2

   ====================  ==========  ============
   Unit                  ``rfix``    ``rfix16``
   ====================  ==========  ============
   clock tree            19.75       20.45
   butterfly             9.08        9.73
   register file         8.88        9.62
   SRAM macros           3.07        6.02
   detector              2.75        3.61
   accumulator           2.03        2.66
   power stage           1.88        2.21
   record output         1.69        1.68
   input buffer          1.64        1.76
   window                1.28        1.82
   tile buffer           0.99        1.05
   top level, repair     0.60        0.80
   sequencer             0.40        0.43
   configuration ring    0.31        0.31
   clock gates           0.09        0.10
   cluster               0.00        0.00
   ====================  ==========  ============

The clock tree and the flops take 76% of ``rfix`` and 72% of ``rfix16``.
The table below splits them by the root that clocks them. The free-running
``clk`` tree drives half of the flops and takes two thirds of the tree's
power, about 5.5 uW a register for the tree and 5.9 uW for the flop.

.. table:: Clock roots in mW, release 1.2 (``rfix`` / ``rfix16``)

   ===============================  ===============  ===============  ===========  ===============
   Root                             Tree cells       Tree             Registers    Registers
   ===============================  ===============  ===============  ===========  ===============
   ``clk`` (free-running)           508 / 474        13.77 / 13.15    2477 / 2477  14.66 / 15.23
   detector gate (``busy``)         93 / 123         2.30 / 2.39      455 / 698    2.22 / 2.56
   accumulator gate (``busy``)      117 / 126        1.68 / 2.06      622 / 726    1.63 / 2.05
   register file entry gates (32)   480 / 288        0.56 / 0.52      1152 / 1152  2.50 / 3.03
   window gate                      39 / 65          0.62 / 1.29      163 / 163    0.64 / 0.91
   dummy loads of the tree          288 / 331        0.73 / 0.99      0 / 0        0 / 0
   ``ring_clk``                     21 / 17          0.09 / 0.07      68 / 68      0.06 / 0.06
   ===============================  ===============  ===============  ===========  ===============

The registers on the free-running clock that hold their value on most
cycles are listed below, ranked by register power times the share of cycles
on which a bit holds. Bit changes per cycle come from the activity of each
flop's Q. The existing gates were open 93% of the time (detector), 53%
(accumulator) and 62% (window) at ``rfix``.

.. table:: Free-running registers that hold, ``rfix`` (``rfix16`` in parentheses where it differs)

   ==============================================  =====  ==============  =========================
   Register group                                  Bits   Register mW     Bit changes per cycle
   ==============================================  =====  ==============  =========================
   ``u_record_out.entry``                          256    1.09            0.000
   ``u_regfile.g_entry[*].g_group[*].select1``     128    0.71 (0.72)     0.019 (0.028)
   ``u_regfile.g_entry[*].g_group[*].select2``     128    0.69 (0.70)     0.010 (0.014)
   ``u_input_buffer.tag_memory``                   144    0.63            0.000
   ``u_record_out.m_axis_tdata``                   128    0.54            0.000 (0.001)
   ``u_regfile.read0..2_select_q``                 96     0.55            0.013 to 0.024
   ``u_tile_buffer.u_tile_sram_*.read_data``       128    0.68            0.021 (0.031)
   ``u_input_buffer.u_input_sram.read_data``       32     0.18 (0.21)     0.078 (0.113)
   ``u_input_buffer.staging_data``, ``_user``      49     0.24 (0.26)     0.078 (0.113)
   ``u_input_buffer.dwell_user``                   16     0.07            0.001
   ``u_power`` pipeline                            192    1.13 (1.19)     0.01 to 0.13
   butterfly pipeline                              853    6.09 (6.47)     0.06 to 0.19 (0.23)
   ==============================================  =====  ==============  =========================

Each SRAM's enable duty equals its access duty at both levels (enable high
exactly when a read or a write is issued), so the macros waste no enabled
cycle. Their 3.07 and 6.02 mW follow the accesses of the workload.

.. table:: SRAM enable and access duty, share of time high

   ==================  =================  =================  =================  ==============
   SRAM                Enable             Read               Write              mW
   ==================  =================  =================  =================  ==============
   ``u_input_sram``    0.622 / 0.907      0.311 / 0.453      0.311 / 0.453      1.66 / 3.26
   each tile SRAM      0.311 / 0.453      0.233 / 0.340      0.078 / 0.113      0.35 / 0.69
   ==================  =================  =================  =================  ==============

The lines that decide the fixes are these.

* The free-running tree and its flops (28.4 mW at ``rfix``, 28.4 mW at
  ``rfix16``). A register on it that holds costs about 9.5 uW, of which a
  clock gate saves nearly all while it is closed.
* Among them, 753 flops already have a load enable in the RTL and load on
  a few cycles in a hundred: the record buffer and output register, the
  dwell tags, the staging and dwell registers, and the SRAM read registers.
  A gate on that enable changes no register's next state.
* The register file's write selects (256 flops) load every cycle, but are
  zero except around a write of their entry.
* The dummy loads of the tree (0.73 and 0.99 mW) serve only to balance it.
* The butterfly and power pipelines load every cycle and change on 6 to 23%
  of them. Holding them on empty slots would need the induction proof of
  the specification, Section 14, and saves only the empty third of the
  cycles at ``rfix`` and almost nothing at ``rfix16``, so they are left.
* The SRAMs and the configuration ring are left: the SRAMs waste no cycle,
  and ``u_config_ring`` stays as built for ECO 1.

2 Fixes
=======

Each fix answers a line of the breakdown above. The RTL was frozen, so the
line is the reason for each RTL change.

.. table:: Fixes and the lines that they answer

   ==================================================  ==============================================  ============================================
   Fix                                                 Line answered                                   Files
   ==================================================  ==============================================  ============================================
   Clock gates on the record buffer entries (2) and    ``u_record_out.entry``, ``m_axis_tdata``: 384   ``rtl/rfix_record_out.sv``
   the output register (1)                             flops, no bit change per cycle
   Clock gates on the staging registers, the dwell     ``tag_memory``, staging and dwell registers:    ``rtl/rfix_input_buffer.sv``
   register and the dwell tags (3)                     209 flops, 0.001 to 0.113 changes per cycle
   Clock gates on the SRAM read registers (5)          160 flops, 0.021 to 0.113 changes per cycle     ``rtl/rfix_sram_256x32.sv``,
                                                                                                       ``rtl/rfix_sram_512x32.sv``
   Clock gates on the write selects of each register   256 flops, 0.010 to 0.028 changes per cycle     dropped, see below
   file entry (32)
   ``rfix``'s tree by ``rfix16``'s method              ``rfix``'s skew of 0.418 ns (route-12)          ``flow/levels/rfix.mk``
   Leaf and floor buffers ``sg13g2_buf_4``             the free-running tree, 13.8 mW at ``rfix``      ``flow/config.mk``, ``flow/clock_floor.tcl``
   No dummy loads                                      dummy loads, 0.73 and 0.99 mW                   ``flow/config.mk``
   Late free-running nets moved up the tree            the skew floor, which the late nets drove to    ``flow/clock_floor.tcl``
                                                       2,406 and 4,608 registers with the gates
   ==================================================  ==============================================  ============================================

The gates' enables are the load enables that the RTL already had, kept on
the registers. The butterfly and power pipelines, the read selects and the
SRAMs were not changed (Section 1).

The write selects loaded the decoded write every cycle. Their gate opened
when a write was decoded or a select was still set, so they cleared in the
cycle after the write as before. It is in the screen below, but it was
taken out again before the release run. With it, synthesis mapped the
register file's read trees differently (1,625 ``o21ai`` cells appeared and
2,811 ``nand2_2`` went), the register file plan placed 2,482 read gates
beside their flops against 3,200, and the placed wire of the register
file's nets grew from 985,000 to 1,215,000 um at ``rfix``. The first
release run then left 462 router violations on Metal2 after 11 iterations
of detailed routing, where release 1.2 reached none after 10, and it was
stopped. Without the gate the register file synthesizes as in release 1.2
but for 16 buffers of other sizes.

With the new gates, the tree builder hung the record output's remaining
free-running registers beside its ports on the far end of a long level net.
They arrived 0.25 to 0.4 ns after all other registers, and the skew floor,
which lifts every net more than 0.32 ns ahead of the latest register, then
put a buffer in front of 2,406 registers at ``rfix`` and 4,608 at
``rfix16``, as the tree step's own lines show::

   [INFO FLW-0930] Clock floor 1.830 ns: 2406 registers on 419 nets moved behind a buffer
   [INFO FLW-0930] Clock floor 1.976 ns: 4608 registers on 825 nets moved behind a buffer

Before the floor, each free-running net whose registers all arrive after
the 99th percentile now has its leaf buffer moved to a nearer tree net,
tried and timed, and kept where it gains 0.05 ns. The floor then moved
1,067 registers at ``rfix`` and 145 at ``rfix16``::

   [INFO FLW-0931] Late net clknet_leaf_192_clk_regs at 2.136 ns: leaf clkbuf_leaf_192_clk_regs moved from clknet_5_17__leaf_clk_regs to clknet_5_21__leaf_clk_regs, now 1.978 ns
   [INFO FLW-0930] Clock floor 1.794 ns: 1067 registers on 202 nets moved behind a buffer

3 Screening after the clock tree
================================

Every idea was screened on a build after the clock tree (``4_cts.odb``)
with ``make power-screen``, which writes the database's netlist, runs the
locked testbench's workload on it in Verilator, and reads the toggles into
OpenSTA with the typical corner's Liberty and parasitics estimated from
placement. Release 1.2's tree-stage databases of the release run were
measured by the same script. On release 1.2's final databases the screen
reads 54.75 mW at ``rfix`` and 63.09 mW at ``rfix16``, 0.3 and 0.8 mW above
sign-off, and with sign-off's own parasitics it matches sign-off within
0.003 mW, so the offset is the placement estimate of the wires.

The builds below add one fix at a time. Each was placed once from the new
RTL and differs only in the tree step's settings. The figures are in mW at
the typical corner and rest on the SRAMs' typical-only model, so they are
estimates.

.. table:: Screen at the tree stage, ``rfix``

   ========================================================  ======  ==========  =============  =====  ======  ======
   Build                                                     Clock   Sequential  Combinational  Macro  Total   Step
   ========================================================  ======  ==========  =============  =====  ======  ======
   release 1.2 (route-12's ``4_cts.odb``)                    20.42   21.80       9.42           3.06   54.70
   clock gates, release 1.2's tree settings of ``rfix``      18.24   17.66       9.86           3.06   48.81   -5.89
   and ``rfix16``'s tree method of release 1.1               19.61   17.67       9.78           3.06   50.11   +1.30
   and late nets moved before the floor                      15.71   17.67       9.77           3.06   46.20   -3.91
   and ``sg13g2_buf_4`` leaves and floor buffers             10.79   17.55       9.77           3.06   41.16   -5.04
   and no dummy loads (the flow of release 1.3)              9.77    17.56       9.76           3.06   40.15   -1.01
   the same without late nets moved                          10.04   17.55       9.77           3.06   40.42   +0.27
   release runs (route-14's and route-15's ``4_cts.odb``):   9.94    18.72       9.51           3.06   41.23   +1.08
   select gates out, stricter late-net rule
   ========================================================  ======  ==========  =============  =====  ======  ======

.. table:: Screen at the tree stage, ``rfix16``

   ========================================================  ======  ==========  =============  =====  ======  ======
   Build                                                     Clock   Sequential  Combinational  Macro  Total   Step
   ========================================================  ======  ==========  =============  =====  ======  ======
   release 1.2 (rfix16-route-8's ``4_cts.odb``)              21.30   24.02       11.74          6.01   63.08
   clock gates, ``rfix16``'s tree method of release 1.1      24.67   19.91       11.75          6.01   62.34   -0.73
   and late nets moved before the floor                      17.27   19.90       11.73          6.01   54.91   -7.43
   and ``sg13g2_buf_4`` leaves and floor buffers, no dummy   10.61   19.79       11.73          6.01   48.14   -6.77
   loads (the flow of release 1.3)
   the same without late nets moved                          12.32   19.79       11.73          6.01   49.85   +1.71
   release runs (rfix16-route-10's and -11's ``4_cts.odb``)  12.79   21.03       11.78          6.01   51.61   +3.47
   select gates out, stricter late-net rule
   ========================================================  ======  ==========  =============  =====  ======  ======

The gates take 4.1 to 4.2 mW off the flops at both levels. Their savings in
the tree showed only once the late nets stopped the floor from lifting
nearly every register: the floor's ``sg13g2_buf_16`` in front of 4,608
registers at ``rfix16`` ate all but 0.7 mW of them. ``rfix16``'s tree
method costs 1.3 mW at ``rfix`` on its own, because of the same floor, and
is kept for the skew it was carried over for. Every fix of the release
flow saves power at the screen, the smallest being the late nets at
``rfix`` (0.27 mW, the floor's buffers in front of 433 fewer registers).
The full run was started once the set reached 40.15 and 48.14 mW at the
screen, 8.8 and 7.9 mW under the targets before the screen's offset is
taken off. The release run then differs in two ways. The register file's
select gates were taken out (Section 2), which costs 1.1 mW at ``rfix``.
A late net may now move only where its registers come nearer the median
and stay above the 99th percentile less the skew target, because a move
onto a delay chain had left ``rfix16``'s core reset synchronizer 1.2 ns
early. At ``rfix16`` five of the seven late nets then found no such tap,
the floor put buffers in front of 2,193 registers, and the screen rose by
3.5 mW to 51.61 mW, still 4.4 mW under the target.

4 Release run
=============

The fourth release run of 1.3 (``make signoff LEVEL_CORES=7
SIGNOFF_FLAGS=--record`` from a fresh clone of commit ac342c8 in an empty
build folder) gave sign-off's figures below, route-15 at ``rfix`` and
rfix16-route-11 at ``rfix16``. Both power goals are met. ``rfix16`` gave
SIGNOFF PASS. ``rfix`` failed ``drc`` on one Metal2 marker and passed every
other check (Section 5). The ECO 1 script remade ``rfix16_eco1`` on
rfix16-route-11's final database (rfix16-eco1-4): SIGNOFF PASS at 49.63 mW,
no cell added, removed, moved or resized, and 4 nets rerouted, the three
that the script reconnects and the removed ``config_excise``, as in the
trial of 1.2, so the bound of 4 stands. ``rfix_eco1`` (rfix-eco1-4) gave
40.36 mW, no cell changed and 4 nets rerouted, and failed ``drc`` on
``rfix``'s marker, which the ECO leaves in place.

.. table:: Sign-off's power on the workload, typical corner, in mW

   ==========  ===========  ===========  ===========  =======
   Level       Release 1.2  Target       Release 1.3  Change
   ==========  ===========  ===========  ===========  =======
   ``rfix``    54.43        48.98        40.97        -24.7%
   ``rfix16``  62.26        56.03        50.87        -18.3%
   ==========  ===========  ===========  ===========  =======

Sign-off's groups before and after are listed below in mW.

.. table:: Groups, release 1.2 (route-12, rfix16-route-8) and 1.3 (route-15, rfix16-route-11)

   =============  ============  ============  ============  ============
   Group          ``rfix``      ``rfix``      ``rfix16``    ``rfix16``
                  1.2           1.3           1.2           1.3
   =============  ============  ============  ============  ============
   clock          20.22         9.76          21.02         12.58
   sequential     21.70         18.63         23.84         20.86
   combinational  9.44          9.52          11.37         11.41
   macro          3.07          3.07          6.02          6.02
   total          54.43         40.97         62.26         50.87
   internal       39.64         28.31         45.67         36.20
   switching      14.77         12.65         16.58         14.66
   leakage        0.01          0.01          0.01          0.01
   =============  ============  ============  ============  ============

Sign-off's per-instance table summed by unit (``flow/power_breakdown.py``)
gives the lines below in mW. The clock tree fell by 10.7 and 8.7 mW, the
record output by 1.6 mW at both levels, the input buffer by 0.9 and 0.8 mW
and the tile buffer by 0.4 and 0.3 mW. Every other line moved by less than
0.15 mW, and the 14 new gates take 0.04 mW.

.. table:: Units, release 1.2 and 1.3

   ====================  ============  ============  ============  ============
   Unit                  ``rfix``      ``rfix``      ``rfix16``    ``rfix16``
                         1.2           1.3           1.2           1.3
   ====================  ============  ============  ============  ============
   clock tree            19.75         9.05          20.45         11.72
   butterfly             9.08          9.08          9.73          9.72
   register file         8.88          8.98          9.62          9.49
   SRAM macros           3.07          3.07          6.02          6.02
   detector              2.75          2.77          3.61          3.64
   accumulator           2.03          2.03          2.66          2.68
   power stage           1.88          1.87          2.21          2.21
   record output         1.69          0.07          1.68          0.09
   input buffer          1.64          0.78          1.76          1.01
   window                1.28          1.28          1.82          1.79
   tile buffer           0.99          0.63          1.05          0.71
   top level, repair     0.60          0.53          0.80          0.92
   sequencer             0.40          0.40          0.43          0.42
   configuration ring    0.31          0.30          0.31          0.30
   clock gates           0.09          0.13          0.10          0.14
   cluster               0.00          0.00          0.00          0.00
   ====================  ============  ============  ============  ============

Sign-off's figures sit 0.26 mW under the screen of the same tree-stage
database at ``rfix`` (41.23 mW) and 0.74 mW under it at ``rfix16``
(51.61 mW), as the calibration of Section 3 led to expect. The figures rest
on the SRAMs' typical-only model and are estimates in that sense.

5 Release 1.3
=============

``rfix``'s sign-off failed ``drc`` in the fourth release run on one marker
of rule M2.b (Metal2 space or notch, 0.21 um), a corner-to-corner pair
0.205 um apart at (494.78, 1017.47) to (494.98, 1017.52) um, which the
router's own checker did not report::

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (494.88, 1017.49) in rfix

The marker lay inside one net, ``u_butterfly._01406_``, whose Metal2 route
jogged by 5 nm (from x = 494.875 to 494.880 um), which left a notch under
0.21 um (``6_final.def`` of route-15). The ECO stage now routes that net
again after its rounds (run record of the timing ECO, Section 8).

The release run of 1.3 (``make signoff LEVEL_CORES=7
SIGNOFF_FLAGS=--record`` from a fresh clone of commit c9db94c) rebuilt
route-15's and rfix16-route-11's routed databases byte for byte, as
route-16 and rfix16-route-12, and ``rfix``'s ECO stage routed the net
again. All four levels gave SIGNOFF PASS with the power of Section 4:
``rfix`` 40.97 mW, ``rfix16`` 50.87 mW, ``rfix_eco1`` (rfix-eco1-5)
40.36 mW and ``rfix16_eco1`` (rfix16-eco1-5) 49.63 mW, with sign-off's
groups equal to Section 4's to 0.01 mW at the base levels. ``rfix``'s DRC
found 0 markers, and its setup and hold slack moved by under 1 ps
(+0.143 ns, +0.041 ns at the fast corner).

6 Open
======

At ``rfix16`` the tree left five late free-running nets without a tap that
met the rule, so the floor lifted 2,193 registers, and sign-off read its
clock skew at 0.384 ns. The register file's select gates stay out.
