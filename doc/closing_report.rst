..
   ----------------------------------------------------------------------------
   closing_report.rst
   Closing report on the known risks and the size
   ----------------------------------------------------------------------------

================================
rfix and rfix16 closing report
================================

1 Design and run
================

The block is hardened flat as two levels from one RTL, ``rfix`` at the
frozen outline of 1802.88 x 1202.04 um with ``LANES = 1`` and ``rfix16`` at
its frozen outline of 1888.32 x 1258.74 um with ``LANES = 2``. The
Multangular-RFIX requirements (Known risks) name four risks: the register
file against the butterfly, the fixed FFT latencies, the SRAMs and the
keep-out, and the median networks. For each, the design against it, the
figures of both levels and what stays open are given, and the size by unit
is compared with the plan.

Every figure of ``rfix`` belongs to run route-11, the ``rfix`` half of the
release run of 1.1 described below, unless a figure names route-7, the last
run before the closure, or route-9. Release 1.0 gave the figures of
route-9, and route-11 rebuilt ``rfix`` for release 1.1 after the accumulator
change for two lanes (run record rfix16 register differences from RTL,
Section 4), with its synthesized netlist proved equivalent to release 1.0's
by the proof of that release (``make rfix-unchanged`` up to release 1.2). That netlist is structurally different (50,049
synthesized cells against 49,951), so placement and routing moved and every
layout figure of ``rfix`` below is new. The project's scripts were run on
the release run's own build folder (``build/flow``), read only, and
sign-off's figures are those of the same run (``build/signoff/rfix``). The
database is the ECO variant, which sign-off reads. The ECO stage tried one
round, which added 13 cells and left setup at +0.396 ns against +0.404 ns
before it, so the round gained nothing and the routed database was kept.
Timing is at the slow corner (1.08 V, 125 C) in the functional mode on the
extraction made as sign-off makes it (``*C_UNIT 1.12 PF``), with 5% derates
and 0.25 ns setup uncertainty, unless a figure says otherwise.

Sign-off's verdict on route-11 was SIGNOFF PASS with 29 checks passed and
none failed. Setup had +0.404 ns at the slow corner and hold +0.0096 ns at
the fast corner in both modes. No slew, capacitance or fanout pin was over
its limit, DRC found no marker, LVS was clean, the ``rtl`` check found no
difference and the workload ran at 384 cycles per record. In route-9 setup
had +0.079 ns and hold +0.034 ns. Route-7 had missed setup by 0.604 ns on 19
endpoints, with 16 slew and 7 capacitance pins over. The changes between
route-7 and route-9 are described in the run record Closure runs of the
block, Section 1.

Every figure of ``rfix16`` belongs to run rfix16-route-7, the ``rfix16``
half of the release run of 1.1, a ``make signoff LEVEL_CORES=7
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 4b87b9b in an empty
build folder, at the frozen outline. Its RTL holds the change that ties bin
bit 0 of the accumulator's kept bin low at two lanes (run record rfix16
register differences from RTL, Section 4), its tree stage the fitted clock
wire and the measured SRAM taps (run record rfix16 clock tree), and its
floorplan the rows cut beneath pair A (run record rfix16 pass at the frozen
outline, Section 3). The ECO stage tried one round, gained nothing and kept
the routed database. The project's scripts were run on that run's own build
folder, read only, with the same corner, extraction and constraints as for
``rfix``.

Sign-off's verdict on rfix16-route-7 was SIGNOFF PASS with 29 checks
passed and none failed. Setup had +0.537 ns at the slow corner and hold
+0.019 ns at the fast corner in both modes. No slew, capacitance or fanout
pin was over its limit, DRC found no marker, LVS was clean, the ``rtl``
check found no difference and the workload ran at 256 cycles per record.
In rfix16-route-6 hold had failed by 0.009 ns, DRC on two NW.b1 markers and
the ``rtl`` check on 98 differences, and all three pass in rfix16-route-7.
The ``record`` check, which route-6 also missed, wrote this run's figures
to the sign-off record without comparing them and was not applicable, as
were ``frozen``, ``rebuilt``, ``levels`` and ``faults``.

The figures come from the sources listed below, those of ``rfix16`` from the
same files under ``build/flow16`` and ``build/signoff/rfix16``.

.. table:: Sources of the figures

   ================================================  ==================================================================
   Source                                            Content
   ================================================  ==================================================================
   ``build/signoff/rfix/report.json``                sign-off's checks, slack at every corner, electrical checks
   ``build/signoff/rfix/timing/func/*/``             sign-off's timing reports (``setup.rpt``, ``hold.rpt``)
   ``flow/regfile_report.tcl``                       register file box, read and write slack, masters
   ``flow/risk_paths.tcl``                           slack through each risk, unit placement, register file masters
   ``flow/size_by_unit.py``                          cells and area by unit at synthesis and after routing
   ``tb/nostall/run.sh``                             FFT no-stall simulation on the RTL and both netlists
   ``build/flow/logs/.../base/5_1_grt.log``          global routing resources, congestion and overflow
   ``flow/region_report.tcl``                        cell density of the placement regions (``make region-report``)
   ``build/flow/floorplan/floorplan.json``           floorplan record: macros, keep-out, regions
   ================================================  ==================================================================

The scripts were run on ``rfix``'s build folder as follows, in 21 s, 20 s,
3 s and 2 s on one thread. ``RFIX_DATA_TRANSITION`` stays unset, as in
``rfix``'s sign-off modes.

.. code-block:: text

   export RFIX_LANES=1 RFIX_DESIGN=design.json
   ECO=build/flow/results/ihp-sg13g2/rfix/eco
   REGFILE_ODB=$ECO/6_final.odb REGFILE_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/regfile_report.tcl

   RISK_ODB=$ECO/6_final.odb RISK_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/risk_paths.tcl

   python3 flow/size_by_unit.py build/flow/results/ihp-sg13g2/rfix/base \
     --database $ECO/6_final.odb --run route-11

   REGION_ODB=$ECO/6_final.odb REGION_FLOORPLAN=build/flow/floorplan/floorplan.json \
     openroad -exit -no_init -threads 1 flow/region_report.tcl

The scripts were run on ``rfix16``'s build folder as follows, in 23 s,
23 s, 4 s and 3 s on one thread, with the level's settings in the
environment. The last command is what ``make LEVEL=rfix16 region-report``
runs.

.. code-block:: text

   export RFIX_LANES=2 RFIX_DESIGN=designs/rfix16.json RFIX_DATA_TRANSITION=1.0
   ECO=build/flow16/results/ihp-sg13g2/rfix/eco
   REGFILE_ODB=$ECO/6_final.odb REGFILE_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/regfile_report.tcl

   RISK_ODB=$ECO/6_final.odb RISK_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/risk_paths.tcl

   python3 flow/size_by_unit.py build/flow16/results/ihp-sg13g2/rfix/base \
     --database $ECO/6_final.odb --run rfix16-route-7

   REGION_ODB=$ECO/6_final.odb REGION_FLOORPLAN=build/flow16/floorplan/floorplan.json \
     openroad -exit -no_init -threads 1 flow/region_report.tcl

``risk_paths.tcl`` reads the routed database, the slow-corner Liberty of the
cells and SRAMs, ``flow/rfix_func.sdc`` and the slow-corner SPEF, and
reproduces sign-off's worst setup path of ``rfix`` with the same start and
end points (+0.404 ns in route-11). It stops with ``RISK FAIL`` when an input
is missing or a path it asks for is not timed. The port budgets of its
session count from the ideal clock edge, where sign-off's count from the
clock pin of a register at the mean arrival (``-reference_pin``), so its
port paths differ from sign-off's by that register's latency. In
rfix16-route-7 sign-off's worst setup path is such a port path (Section
4.2), and the script's paths inside the block agree with sign-off's to
1 ps (+0.552 ns into ``u_detector.g_lane[0].threshold[23]``).
Synthesis names the butterfly's last result stage after its write ports
(``write0_data``, ``write1_data``), so the W0 and W1 path now starts at
either name. The median network paths are reported for each lane that the
database holds.

2 Register file against the butterfly
=====================================

2.1 Design
----------

Two read ports each select 36 bits from 32 entries into the complex
multiplier while three write buses return. The register file is therefore
built for short paths and placed as an array against the butterfly:

- Each read address register holds the decoded address (``read0_select_q``
  to ``read2_select_q``, 32 bits each), so a read is one flat AND-OR of 32
  entries into the operand register, one cycle from address register to
  operand register.
- Write enables and addresses arrive one cycle ahead of the data and are
  decoded into registered per-entry selects and a registered clock gate
  enable (``write_q``), so the decode stays off the write path.
- Every entry holds four copies of each write select
  (``g_entry[i].g_group[j].select1_q`` and ``select2_q``), each driving nine
  bits. In route-7 one select drove all 36 multiplexers of its entry through
  seven buffers and missed by 0.604 ns.
- ``flow/regfile_place.tcl`` places the register file before global
  placement as an array whose 32 entries are columns and whose 36 bits are
  rows, with the operand registers at the west end, the drain register at
  the east end and each read gate above its flop (run record Register file
  placement, Section 2). In route-11 the array spans 510.24, 430.92 to
  1081.44, 1009.26 um, east of the butterfly. ``rfix16`` has the same
  register file and plan, and its region lies at the same place on its
  outline.
- The register file holds standard-cell flops, one clock gate per entry and
  multiplexer logic only. Synthesis maps the multiplexers to AND-OR gates.

2.2 Figures
-----------

The register file report (``flow/regfile_report.tcl``, which ``make
signoff`` runs as ``regfile-report``) gave the following on the ECO variant
with the slow-corner extraction:

.. code-block:: text

   REGFILE register box 505.92 430.92 1100.16 1005.48 um, 594.2 x 574.6 um
   REGFILE cell area 231472 um2, 0.678 of the register box
   REGFILE masters of all 15785 cells are sg13g2 standard cells, none a latch (sg13g2_dlh*, sg13g2_dll*), macro or memory
   REGFILE parasitics 6_final_slow.spef, *C_UNIT 1.12 PF
   REGFILE read slack 1.833 ns, u_regfile.read1_select_q[16]$_DFF_PN0_/Q to u_regfile.read1_data[32]$_DFF_P_/D
   REGFILE write slack 0.960 ns, u_window.g_component[1].sum_q[5]$_DFF_P_/Q to u_regfile.g_entry[13].value[27]$_DFF_P_/D
   REGFILE PASS

The figures of route-7 and route-11 of ``rfix`` and of rfix16-route-7 are
compared below. The box is taken over the flop outlines, the centre over
cell origins, and the middle 90% leaves out the farthest 5% of the cells on
each side in each direction. Slack is from ``risk_paths.tcl`` on sign-off's
kind of extraction in every run.

.. table:: Register file, runs route-7, route-11 and rfix16-route-7

   ================================================  ===========================================  ===========================================  ===========================================
   Figure                                            route-7                                      route-11                                     rfix16-route-7
   ================================================  ===========================================  ===========================================  ===========================================
   Routed cells, ties and repair included            15,426                                       15,785                                       15,933
   Box of the flops (um)                             10.08, 408.24 to 1044.48, 979.02             505.92, 430.92 to 1100.16, 1005.48           392.64, 453.60 to 985.44, 1035.72
   Size of the box (um)                              1034.4 x 570.8                               594.2 x 574.6                                592.8 x 582.1
   Middle 90% of all cells (um)                      134, 416 to 1023, 854                        535, 442 to 1065, 987                        430, 461 to 930, 1021
   Centre of the register file (um)                  640, 647                                     795, 714                                     678, 740
   Centre of the butterfly (um)                      339, 989                                     294, 901                                     279, 992
   Read slack, R0 and R1, select to operand          +0.571 ns                                    +1.833 ns                                    +4.181 ns
   Read slack, entry to operand                      +4.728 ns                                    +4.816 ns                                    +5.345 ns
   Drain slack, R2                                   +1.424 ns                                    +2.082 ns                                    +3.427 ns
   Write slack, worst                                -0.604 ns, from ``select2_q``                +0.960 ns, from the window (W2)              +1.752 ns, from the window (W2)
   Write endpoints failing                           11                                           0                                            0
   Write select to entry                             -0.604 ns                                    +4.277 ns                                    +5.578 ns
   Write data, W0 and W1 from the butterfly          +1.832 ns                                    +2.895 ns                                    +4.400 ns
   Write data, W2 from the window                    +0.029 ns                                    +0.960 ns                                    +1.752 ns
   Write decode to selects                           +5.090 ns                                    +3.157 ns                                    +3.348 ns
   Entry clock gate enable                           +5.988 ns                                    +6.600 ns                                    +6.864 ns
   Flops                                             1,452                                        1,644                                        1,644
   Clock gates                                       32                                           32                                           32
   AND-OR gates                                      10,598                                       10,598                                       10,598
   Buffers and inverters                             2,031                                        1,995                                        2,143
   Tie cells                                         1,324                                        1,516                                        1,516
   ================================================  ===========================================  ===========================================  ===========================================

The 192 added flops are the write select copies. Their worst path has
4.277 ns left, so the write selects no longer limit the register file. The
worst write path is now the window's W2 data, whose rounding output reaches
all 32 entries of a bit through one inverter and two buffers:

.. code-block:: text

     1    0.041    0.566    5.344 v u_window._3726_/Y (sg13g2_xnor2_1)
     6    0.207    0.696    6.040 ^ u_regfile._15831_/Y (sg13g2_inv_2)
     6    0.215    1.317    7.356 ^ u_regfile/place12503/X (sg13g2_buf_1)
     7    0.212    0.891    8.247 ^ u_regfile/place12502/X (sg13g2_buf_2)
     1    0.005    0.416    8.663 v u_regfile._16145_/Y (sg13g2_a22oi_1)
                            0.960   slack (MET)

The worst read path starts at ``read1_select_q[16]``, which reaches its 36
read gates through three ``buf_1`` cells, each on about 0.2 pF, and then
passes six levels of the AND-OR tree.

In rfix16-route-7 the register file report gave the lines below. The
array is about as dense as in route-11 (0.672 of the flop box against
0.678). The worst write path has 1.752 ns left, 0.792 ns more than in
route-11, and the worst read path 4.181 ns, 2.348 ns more. The worst write path is again the
window's W2 data, into ``g_entry[8].value[30]``.

.. code-block:: text

   REGFILE register box 392.64 453.60 985.44 1035.72 um, 592.8 x 582.1 um
   REGFILE cell area 232015 um2, 0.672 of the register box
   REGFILE masters of all 15933 cells are sg13g2 standard cells, none a latch (sg13g2_dlh*, sg13g2_dll*), macro or memory
   REGFILE read slack 4.181 ns, u_regfile.read1_select_q[27]$_DFF_PN0_/Q to u_regfile.read1_data[5]$_DFF_P_/D
   REGFILE write slack 1.752 ns, u_window.g_component[1].sum_q[15]$_DFF_P_/Q to u_regfile.g_entry[8].value[30]$_DFF_P_/D
   REGFILE PASS

The masters were checked in the routed database by name twice.
``regfile_report.tcl`` refuses any ``u_regfile`` cell that is not an
``sg13g2`` standard cell or that is a latch, a macro or a memory, and
``risk_paths.tcl`` also refuses tristate cells (``sg13g2_einv*``,
``sg13g2_ebuf*``). Neither refused an instance in route-11. The damaged
case of ``tests/cases/regfile`` adds one ``sg13g2_dlhq_1`` under
``u_regfile`` to a copy of route-11's database (the copy that ``make
regfile-report-damaged`` writes in the run's own checks, read again by
``risk_paths.tcl``), and both scripts stopped on it:

.. code-block:: text

   REGFILE FAIL: 1 cells are neither standard-cell flops nor logic, first u_regfile.damaged_latch (sg13g2_dlhq_1)
   RISK FAIL: u_regfile.damaged_latch is sg13g2_dlhq_1, neither a flop nor a multiplexer or gate

The same case on rfix16-route-7's database (the copy that ``make
LEVEL=rfix16 regfile-report-damaged`` writes in the run's own checks, read
again by ``risk_paths.tcl``) stopped both scripts with the same two lines.
Neither script refused an instance of rfix16-route-7's own database.

2.3 Open
--------

The register file has 0.960 ns left on writes and 1.833 ns on reads. The
block's worst path (+0.404 ns) ends at a read address register and is
listed with the FFT pipeline in Section 3.2. The array raised the cell
density around the register file (0.678 of its flop box against 0.366 in
route-7), and the clock tree was not tuned again for it. Sign-off measured
a clock skew of 0.396 ns at the slow corner in route-11, against 0.464 ns
in route-9 and 0.380 ns in route-7 (run record Closure runs of the block,
Section 3). Timing passes with it.

In rfix16-route-7 the register file has 1.752 ns left on writes and
4.181 ns on reads, and its hold at the fast corner is met in both modes.
The scan data pins (``SCD``) fed by a write select copy of their own entry,
which missed by up to 0.009 ns in rfix16-route-6, keep +0.043 ns at worst
(``g_entry[17].value[32]``, from ``select1_q``). The ECO stage read hold as
met on the routed database (+0.019 ns), so it kept that database. Sign-off's
worst hold at the fast corner lies at an SRAM input (Section 4.2).

3 Fixed latencies of the FFT
============================

3.1 Design
----------

A butterfly reads its operands in its issue slot and writes both results
back six cycles later, and a sample is written three cycles after its SRAM
read (specification, Section 5.2). The model generates the 32-slot schedule
against these latencies and checks it (Section 5.4), so no stage waits on
another and no latency can be added without a new table. The design keeps
every stage within one cycle instead:

- the operand registers sit in the register file, and the butterfly's
  product tree is registered after its third level (``split_q``), then as
  carry-save rows (``product_sum_q``, ``product_carry_q``), and the results
  wait in ``result_top_q`` and ``result_bottom_q`` until the write-back
  slot,
- write enables and addresses leave the butterfly one stage ahead of the
  data,
- the FFT paths carry no multicycle or false path, so every stage is timed
  in one period.

Synthesis names the ``split_q`` flops after the adder inputs of the next
tree level (``g_component[c].g_level[4].g_reduce.g_adder[g].x``, ``y`` and
``z``), and the last result stage after the write ports (``write0_data``,
``write1_data``, ``write0_early_address``, ``write1_early_address``).

3.2 Figures
-----------

The FFT no-stall simulation (``tb/nostall/run.sh``) ran 48 dwells of the
workload case on the RTL and on route-11's synthesized and final netlists
in that run's own checks. Its figures are listed below.

.. table:: No-stall simulation, run route-11

   ==============================================  ========  ===========  ========  ==========
   Figure                                          RTL       Synthesized  Final     Required
   ==============================================  ========  ===========  ========  ==========
   Butterfly issue cycles                          12,288    12,288       12,288    12,288
   Wait cycles between stages                      0         0            0         0
   Read to write-back, butterfly (cycles)          6         6            6         at most 6
   Read to write-back, sample load (cycles)        3         3            3         3
   Records checked against the model               48 of 48  48 of 48     48 of 48  all
   Simulation time                                 18 s      117 s        163 s
   ==============================================  ========  ===========  ========  ==========

The netlist runs watch the second result stage under the names that
synthesis keeps (``result_valid_q[1]``, ``write0_early_address``,
``write1_early_address``). With the damaged sequencer of
``tests/cases/nostall`` the simulation counted 862 wait cycles and ended in
``NOSTALL FAIL``.

The same simulation ran in the own checks of rfix16-route-7 on that run's
RTL and netlists. At two lanes the 48 dwells take 15,590 cycles.

.. table:: No-stall simulation, run rfix16-route-7

   ==============================================  ========  ===========  ========  ==========
   Figure                                          RTL       Synthesized  Final     Required
   ==============================================  ========  ===========  ========  ==========
   Butterfly issue cycles                          12,288    12,288       12,288    12,288
   Wait cycles between stages                      0         0            0         0
   Read to write-back, butterfly (cycles)          6         6            6         at most 6
   Read to write-back, sample load (cycles)        3         3            3         3
   Records checked against the model               48 of 48  48 of 48     48 of 48  all
   Simulation time                                 16 s      117 s        163 s
   ==============================================  ========  ===========  ========  ==========

The damaged sequencer counted 866 wait cycles at two lanes and ended in
``NOSTALL FAIL``.

The slack of each stage of the FFT pipeline is listed below.

.. table:: FFT pipeline slack, runs route-7, route-11 and rfix16-route-7

   ==============================================  ===========  ===========  ==================================================  ==============
   Stage                                           route-7      route-11     Worst endpoint in route-11                          rfix16-route-7
   ==============================================  ===========  ===========  ==================================================  ==============
   Sequencer to read address registers             +1.765 ns    +0.404 ns    ``u_regfile.read1_select_q[24]``                    +0.901 ns
   Read select to operand register                 +0.571 ns    +1.833 ns    ``u_regfile.read1_data[32]``                        +4.181 ns
   Operand to product tree (``split_q``)           +0.572 ns    +1.447 ns    ``u_butterfly.g_component[1]...g_adder[0].z[21]``   +2.651 ns
   Twiddle code to product tree (``split_q``)      -0.192 ns    +1.725 ns    ``u_butterfly.g_component[1]...g_adder[1].x[19]``   +2.912 ns
   Carry-save rows                                 +3.908 ns    +5.024 ns    ``u_butterfly.product_sum_q``                       +5.033 ns
   Result registers                                +0.787 ns    +3.920 ns    ``u_butterfly.result_bottom_q``                     +3.819 ns
   Results to entries (W0, W1)                     +1.832 ns    +2.895 ns    ``u_regfile.g_entry[13].value[29]``                 +4.400 ns
   Window to entries (W2)                          +0.029 ns    +0.960 ns    ``u_regfile.g_entry[13].value[27]``                 +1.752 ns
   ==============================================  ===========  ===========  ==================================================  ==============

The butterfly occupies 71, 631 to 549, 1123 um (middle 90%), north-west of
the register file. The twiddle code stage, which missed in route-7 on a
``nor2_1`` Booth decode driving 214 fF, now passes with 1.725 ns from
``cosine_code_q[22]``, and no pin of the butterfly is over its slew limit.

The worst path of ``rfix`` is the sequencer's slot register
``u_fft_sequencer.slot[2]`` into the decoded read select of R1, at
+0.404 ns as sign-off reports it:

.. code-block:: text

     6   90.2372    1.1896    0.9370    5.0639 ^ u_fft_sequencer._440_/Y (sg13g2_a22oi_1)
     2  126.5892    0.1603    0.4851    5.5491 ^ wire17019/X (sg13g2_buf_8)
     8  184.5639    1.1630    1.0065    6.5555 ^ place12722/X (sg13g2_buf_1)
     1   73.6005    1.3795    1.5958    8.1513 v u_regfile._15689_/Y (sg13g2_nand4_1)
     2   70.7411    0.3736    0.6511    8.8024 v u_regfile/place12615/X (sg13g2_buf_1)
     1   19.7248    0.3303    0.4046    9.2070 ^ u_regfile._15702_/Y (sg13g2_nor2_1)
                                        0.4041   slack (MET)

An ``a22oi_1`` of the sequencer's decode drives 90 fF with a 1.19 ns slew.
The decode then reaches the register file through a wire buffer and a
``buf_1`` placement buffer on 185 fF, and a ``nand4_1`` of the select
decode there drives 74 fF with a 1.38 ns slew. The capture clock arrives
0.088 ns ahead of the launch clock (1.893 against 1.981 ns). In route-9 the
same stage had +0.079 ns into ``read2_select_q[14]``, where a ``nand3_1``
drove 154 fF with a 2.09 ns slew.

In rfix16-route-7 the same stage keeps +0.901 ns, from
``u_fft_sequencer.slot[2]`` into ``u_regfile.read1_select_q[31]``, 0.858 ns
less than in rfix16-route-6. The decode there reaches the register file
through three ``buf_4`` wire buffers and two placement buffers, and the
capture clock arrives 0.137 ns ahead of the launch clock. The flow of that
level moves the repair buffers of the register file's region back beside
their pins, which had raised this path from -0.001 to +1.682 ns on the
placed trial (run record of the rfix16 flow trials, Section 2.2). Every
stage of the pipeline has at least 0.9 ns left there. The result
registers' worst endpoint is ``result_top_q`` (+3.819 ns) and the twiddle
code's is ``u_butterfly.g_component[0]...g_adder[0].x[17]``, from
``cosine_code_q[17]``.

3.3 Open
--------

The sequencer to read address stage keeps 0.404 ns in ``rfix``, the
smallest margin of the block in setup. Sizing the ``a22oi_1`` and the
``nand4_1`` of the decode is the first remedy, since the stage cannot be
split without a new schedule. The flow settings of ``rfix16`` that gave
that stage +0.901 ns have not been tried on ``rfix``, whose flow settings
stay those of release 1.0. The latencies
themselves are met and shown by simulation on the RTL and both netlists of
each level.

4 SRAMs, their strips and the keep-out
======================================

4.1 Design
----------

The SRAMs keep R0 or MX, so their pins face the logic, and they sit flush
with the core edges with channels of 40.32 um that carry wires only
(specification, Section 9.2). Their strips block Metal1 to Metal4, so
north-south wires pass through the channels and over the macros on Metal5.
Against the crowding the flow

- moves each SRAM's 32 read data registers next to its ``A_DOUT`` pins
  after global placement,
- draws halos on the sides without pins past the macro corners,
- places cells at half density in a band 30 um below pair A's pin edge,
  where route-1 and route-3 overflowed,
- reserves global routing capacity by layer (Metal2 0.55, Metal3 0.4,
  Metal4 and Metal5 0.1),
- taps each SRAM clock early from the tree (0.34 to 0.50 ns lead at the slow
  corner by the flow's tree step in route-11), for the hold of the SRAM
  inputs.

The keep-out holds a hard placement blockage, obstructions on every metal
layer and no rows (Section 9.3). The record output lies at the east edge
below it.

``rfix16`` keeps these measures and adds a region for each detector lane
over the x overlap of the two SRAMs that the lane reads (specification,
Section 9.10). Its floorplan record gives the positions below. The pin edge
is the macro edge that holds its pins.

.. table:: Macros, keep-out and regions of rfix16 (floorplan record of rfix16-route-7)

   =================================  ======  ====================  ====================  =============
   Object                             Orient  Lower left (um)       Upper right (um)      Pin edge (um)
   =================================  ======  ====================  ====================  =============
   ``u_input_buffer.u_input_sram``    MX      10.08, 173.88         426.72, 365.22        y = 365.22
   ``u_tile_buffer.u_tile_sram_a0``   R0      722.40, 1128.62       1139.04, 1247.40      y = 1128.62
   ``u_tile_buffer.u_tile_sram_a1``   R0      1179.36, 1128.62      1596.00, 1247.40      y = 1128.62
   ``u_tile_buffer.u_tile_sram_b0``   MX      1004.64, 11.34        1421.28, 130.12       y = 130.12
   ``u_tile_buffer.u_tile_sram_b1``   MX      1461.60, 11.34        1878.24, 130.12       y = 130.12
   keep-out                                   1636.32, 1005.48      1888.32, 1258.74
   lane 0 region (a0 over b0)                 1004.64, 139.86       1139.04, 1118.88
   lane 1 region (a1 over b1)                 1461.60, 139.86       1596.00, 1118.88
   FFT region, west box                       10.08, 408.24         682.08, 1247.40
   FFT region, east box                       682.08, 408.24        973.92, 1084.86
   =================================  ======  ====================  ====================  =============

The FFT region is the one that the register file shares with the butterfly,
sequencer and window. Each lane region is 134.4 um wide and stops 9.74 um
short of both pin edges, so the read registers of both pairs keep their rows
at the pins. The keep-out lies 40.32 um east of ``a1`` and reaches 123.14 um
below pair A's pin edge, beside lane 1's region, whose east edge is 40.32 um
from the keep-out.

4.2 Figures
-----------

The SRAM paths of route-11 are listed below. Hold is at the slow corner, and
the distance is the farthest read data register from the macro's outline.

.. table:: SRAM paths, run route-11

   =================================  ===========  ===========  ===========  ==============
   SRAM                               Read (ns)    Input setup  Input hold   Read registers
   =================================  ===========  ===========  ===========  ==============
   ``u_input_buffer.u_input_sram``    +1.036       +4.202       +0.154       5.2 um
   ``u_tile_buffer.u_tile_sram_a0``   +2.032       +3.764       +0.148       47.5 um
   ``u_tile_buffer.u_tile_sram_a1``   +2.291       +4.492       +0.098       43.8 um
   ``u_tile_buffer.u_tile_sram_b0``   +2.542       +4.609       +0.395       9.7 um
   ``u_tile_buffer.u_tile_sram_b1``   +2.635       +4.738       +0.744       9.7 um
   =================================  ===========  ===========  ===========  ==============

The tile traffic reached +4.337 ns from the power stage into the SRAM
inputs and +0.626 ns from the tile read registers into the detector. Hold
was met at every corner. Its worst is +0.0096 ns at the fast corner in both
modes, from the power stage's ``power_data[26]`` into tile SRAM a1
(``A_DIN[26]``), and it is sign-off's worst hold of the level. In route-9
it was +0.034 ns into a0's ``A_DIN[12]``. The record outputs had +2.454 ns
to the port budget, and the worst path into ``u_record_out`` had
+2.912 ns, from ``m_axis_tready``.

The SRAM paths of rfix16-route-7 are listed below in the same way, with
the hold of the SRAM inputs at the fast corner added from sign-off's timing
table (``timing/func/fast_1p32V_m40C/sta.tsv``).

.. table:: SRAM paths, run rfix16-route-7

   =================================  ===========  ===========  ===========  ===========  ==============
   SRAM                               Read (ns)    Input setup  Input hold   Hold, fast   Read registers
   =================================  ===========  ===========  ===========  ===========  ==============
   ``u_input_buffer.u_input_sram``    +1.223       +3.067       +0.130       +0.042       9.0 um
   ``u_tile_buffer.u_tile_sram_a0``   +2.357       +4.163       +0.131       +0.019       17.3 um
   ``u_tile_buffer.u_tile_sram_a1``   +2.247       +4.585       +0.184       +0.060       17.3 um
   ``u_tile_buffer.u_tile_sram_b0``   +2.556       +4.493       +0.265       +0.060       17.3 um
   ``u_tile_buffer.u_tile_sram_b1``   +2.555       +5.049       +0.395       +0.154       9.7 um
   =================================  ===========  ===========  ===========  ===========  ==============

Pair A's read registers lie as close to their macros as pair B's (at most
17.3 um, against 47.5 um in route-11), since the band below pair A's pin
edge keeps its rows in ``rfix16`` (run record of the rfix16 flow trials,
Section 2.5). The tile traffic of rfix16-route-7 had +4.577 ns from the
power stage into the SRAM inputs and +0.972 ns from the tile read registers
into the detector's flag register. The thinnest SRAM input hold is
+0.019 ns at the fast corner, from the power stage's ``power_data[3]`` into
``a0``'s ``A_DIN[3]``, and it is sign-off's worst hold of the level. It was
+0.005 ns in rfix16-route-6, on ``A_DIN[24]``.

The project's clock report of rfix16-route-7 gives SRAM clock leads of
0.460 to 0.579 ns at the slow corner, against the planned 0.5 ns, and a
register skew of 0.359 ns. In rfix16-route-6 the least lead was 0.239 ns
and the skew 0.574 ns. The tree stage now measures each SRAM tap and moves
it until its lead is met, which a tap can do only to within 0.05 to
0.08 ns (run record rfix16 clock tree, Section 5). The leads of ``a0``
(0.460 ns), the input SRAM (0.465 ns) and ``b0`` (0.484 ns) fall within
that distance below the plan. At the fast corner the least lead is
0.188 ns.

The worst setup path of ``rfix16`` at sign-off runs from the record input
``m_axis_tready`` into the record output register, at +0.537 ns:

.. code-block:: text

     1    7.3062    0.0388    0.0100    6.2289 ^ m_axis_tready (in)
     2  100.4881    0.6378    0.5328    6.7617 ^ input5446/X (sg13g2_buf_1)
     2   11.1992    0.1789    0.2779    7.0396 v u_record_out._1551_/Y (sg13g2_inv_1)
     3   10.7094    0.0754    0.1079    7.1475 ^ u_record_out._1552_/Y (sg13g2_nand2_2)
     2   26.8491    0.2850    0.2682    7.4157 v u_record_out._1564_/Y (sg13g2_o21ai_1)
     8   62.2573    0.0698    0.2527    7.6684 v u_record_out/place16630/X (sg13g2_buf_8)
     8   33.6373    0.1035    0.2048    7.8732 v u_record_out/place16602/X (sg13g2_buf_2)
     8   37.3130    0.1997    0.2754    8.1486 v u_record_out/place16601/X (sg13g2_buf_1)
     5   20.2209    0.1185    0.2468    8.3954 v u_record_out/place16600/X (sg13g2_buf_1)
     1    9.0377    0.1538    0.1738    8.5692 ^ u_record_out._1803_/Y (sg13g2_nor2_1)
     1    4.5915    0.0890    0.0986    8.6678 v u_record_out._1804_/Y (sg13g2_a21oi_1)
                                        0.5366   slack (MET)

The input's 4.6 ns budget counts from the clock pin of
``u_regfile.g_entry[26].value[17]`` at 1.619 ns, and the capture clock
arrives at 1.481 ns. The input buffer drives 100 fF, and the path then
passes four buffers of the ``m_axis_tready`` fanout into the load logic of
the output register.
The record outputs had +1.790 ns to their port budget.

The cell density of the placement regions on the final layout
(``flow/region_report.tcl``) is listed below for route-11, whose only region
is the FFT region of the register file, butterfly, sequencer and window.

.. table:: Region density, run route-11

   ====================  ==========  =======  ========  ===================================================
   Region                Area (um2)  Members  All       Largest units, share of the area
   ====================  ==========  =======  ========  ===================================================
   FFT region, west box  467,974     46.2%    50.4%     butterfly 27.8%, window 9.1%, register file 8.4%
   FFT region, east box  293,396     61.2%    73.3%     register file 60.3%, top and tree 9.0%
   ====================  ==========  =======  ========  ===================================================

The west box spans 10.1, 408.2 to 608.2, 1190.7 um and the east box 608.2,
408.2 to 1081.4, 1028.2 um. The east box holds most of the register file's
array and is the densest region of either level.

The same report on rfix16-route-7 is listed below. Members are
the cells of the units that the region holds (the four FFT units, or the
lane's detector registers), and all cells include every other cell whose
centre lies in the region.

.. table:: Region density, run rfix16-route-7

   ====================  ==========  =======  ========  ===================================================
   Region                Area (um2)  Members  All       Largest units, share of the area
   ====================  ==========  =======  ========  ===================================================
   FFT region, west box  563,916     50.3%    56.2%     butterfly 22.5%, register file 19.5%, window 7.5%
   FFT region, east box  197,465     56.0%    66.1%     register file 54.0%, top and tree 5.9%
   lane 0 region         131,580     12.7%    17.8%     detector 13.3%, top and tree 2.2%
   lane 1 region         131,580     12.9%    18.2%     detector 13.9%, top and tree 1.7%
   ====================  ==========  =======  ========  ===================================================

The lane's own registers fill an eighth of each lane region, and all cells
inside under a fifth, against about a quarter in rfix16-route-6. The east
box of the FFT region, which holds most of the register file's array, is
the densest of that level's regions.

The lane regions are kept as they are, neither narrowed to the pin edges
nor filled. Each is a column over the x overlap of its lane's two SRAMs,
and it only holds the lane's detector registers to that column. The lane's
whole median network is already a member (``u_detector.g_lane[l]``: the
sorted registers and their compare-exchanges, the threshold multiply and
the flag compare), so there is nothing of it left to fill the region with.
The members lie in the middle 600 um of the 979 um band (y from 200 to
800 um on rfix16-route-6's placement), between the read registers at the
two pin edges, because each lane reads pair A and pair B in turn. A region
narrowed to one pin edge would lengthen the paths from the other pair. The
detector's worst internal path keeps +0.552 ns in rfix16-route-7 and global
routing of the band has no overflow, so the low density costs nothing.

Global routing of route-11 ended with no overflow after five extra
iterations. Its final report is listed below.

.. table:: Global routing, run route-11

   ========  ==============  ==============  =========  ========
   Layer     Resources       Demand          Usage      Overflow
   ========  ==============  ==============  =========  ========
   Metal2    178,844         88,266          49.35%     0
   Metal3    337,151         155,041         45.99%     0
   Metal4    388,527         67,714          17.43%     0
   Metal5    435,200         83,821          19.26%     0
   ========  ==============  ==============  =========  ========

The capacity reserved by layer, the macros and the blockages cut the
Metal2 resources by 60.8% and Metal3 by 42.4%. Global routing wirelength
fell from route-7's 4,130,114 um to 3,788,431 um, as the register file plan
had done in its trial (run record Register file placement, Section 4). The
congestion report written at the fifth extra iteration lists one gcell of
the register file (770.4, 885.6 to 777.6, 892.8 um) with one track of
horizontal overflow, which the final report no longer shows.
Detailed routing ended with no violation, and sign-off found no DRC marker
and no antenna violation. The layout check found no cell, macro, wire or
pin in the keep-out.

Global routing of rfix16-route-7 ended with no overflow after two extra
iterations. Its final report is listed below.

.. table:: Global routing, run rfix16-route-7

   ========  ==============  ==============  =========  ========
   Layer     Resources       Demand          Usage      Overflow
   ========  ==============  ==============  =========  ========
   Metal2    198,377         110,608         55.76%     0
   Metal3    374,657         199,432         53.23%     0
   Metal4    431,420         71,500          16.57%     0
   Metal5    482,429         76,297          15.82%     0
   ========  ==============  ==============  =========  ========

The reductions of Metal2 and Metal3 (60.9% and 42.4%) are those of ``rfix``,
and the wirelength was 4,350,204 um. Metal2 and Metal3 use 6.4 and 7.2
points more of their resources than in route-11. Global routing writes a
congestion report at every fifth extra iteration, so this run wrote none.
Detailed routing ended with no violation, and sign-off found no antenna
violation and no DRC marker. In rfix16-route-6 sign-off's DRC had found two
markers of rule NW.b1, one under each SRAM of pair A at the clock tap
buffer in the R0 row just below the pin edge (y = 1128.62 um). The rows
whose NWell side faces an SRAM pin edge within 2.415 um now lose the part
beneath the macro (run record rfix16 pass at the frozen outline,
Section 3), which at this outline cuts the two R0 rows beneath pair A.

The layout check of rfix16-route-7 found no row, cell, macro, wire or pin
in the keep-out of 252.00 x 253.26 um, pair A 40.32 um west of it, and no
TopMetal2 shape in the GDS.

4.3 Open
--------

Congestion was read only as the per-layer totals of global routing and the
one gcell of the report at the fifth extra iteration. Global routing writes
no map of a region without overflow, so the channels and the band below
pair A were not measured on their own. Pair A's read registers lie up to
48 um from their macro, against 10 um for
pair B, and the cause was not examined. The SRAM figures rest on the kit's
slow-corner Liberty models.

In rfix16-route-7 the DRC and the hold of the SRAM inputs are met. The
hold of ``a0``'s data inputs keeps 19 ps at the fast corner, and three
SRAM clock leads lie up to 0.04 ns below the plan. Congestion was read as
the per-layer totals alone, since global routing wrote no congestion report
in this run.

5 Median networks
=================

5.1 Design
----------

The detector's background is the fourth smallest of a bin's eight powers.
Each lane inserts every power into four sorted registers (``sorted``), so a
cycle holds one level of four 32-bit comparisons against the new word, not
a chain of compare-exchanges. The word comes straight from the SRAM's read
data register beside its pins. ``K * B(k)`` is formed once per bin by
radix-4 Booth steps over seven cycles, and the flag compare is one 44-bit
comparison. At ``LANES = 1`` one lane reads one word a cycle from SRAM 0 or
SRAM 1 of the pair, selected by the bin's parity. The two networks fed by
two SRAM reads per cycle exist only at ``LANES = 2`` (``rfix16``). There
lane 0 takes SRAM 0 and lane 1 SRAM 1 of the pair in the same cycle, each
lane holding its own four sorted registers, comparisons and threshold, and
the pair select of the tile buffer (``data_pair``) steers pair A or pair B
into both lanes. Each lane's registers are held in a region over its two
SRAMs (Section 4.1).

The detector starts the next full tile in the cycle after the last read of
the current one, so a record takes 384 cycles, the specification's one-lane
figure. In route-7 it took 392. At two lanes the passes take 192 cycles,
and a record leaves every 256 cycles, as the workload of rfix16-route-7
measured.

5.2 Figures
-----------

The detector paths of route-7 and route-11 are listed below. In route-11 the
worst path into the flag register starts at the pair select
``u_tile_buffer.data_pair[1]``, and in route-9 it started at a tile read
register.

.. table:: Detector paths, runs route-7 and route-11

   ==============================================  ===========  ===========  ==============================================
   Path                                            route-7      route-11     Worst endpoint in route-11
   ==============================================  ===========  ===========  ==============================================
   Tile read register to sorted registers          +0.473 ns    +0.626 ns    ``u_detector.g_lane[0].sorted[2][2]``
   Sorted to sorted registers                      +2.498 ns    +3.435 ns    ``u_detector.g_lane[0].sorted[2][7]``
   Threshold multiply                              +1.241 ns    +1.774 ns    ``u_detector.g_lane[0].product[26]``
   Into the flag register                          +0.062 ns    +0.679 ns    ``u_detector.flags[85]``
   All detector endpoints                          +0.062 ns    +0.626 ns    456 endpoints, none failing
   ==============================================  ===========  ===========  ==============================================

The detector lies between the tile pairs, at 755, 166 to 1354, 548 um
(middle 90%) with its centre at 1117, 368 um.

The detector paths of rfix16-route-7 are listed below by lane. The row of
all paths into the sorted registers takes every start point, and its worst
start in both lanes is the pair select ``u_tile_buffer.data_pair[1]``.

.. table:: Detector paths by lane, run rfix16-route-7

   ==============================================  ===========  ===========  ==============================================
   Path                                            Lane 0       Lane 1       Worst endpoint of the worse lane
   ==============================================  ===========  ===========  ==============================================
   Tile read register to sorted registers          +1.149 ns    +1.091 ns    ``u_detector.g_lane[1].sorted[1][24]``
   Sorted to sorted registers                      +2.626 ns    +2.327 ns    ``u_detector.g_lane[1].sorted[1][24]``
   All paths into sorted registers                 +0.948 ns    +0.972 ns    ``u_detector.g_lane[0].sorted[2][16]``
   Threshold multiply                              +0.552 ns    +0.960 ns    ``u_detector.g_lane[0].threshold[23]``
   ==============================================  ===========  ===========  ==============================================

The flag register, which both lanes write, had +0.675 ns, also from the pair
select (``u_detector.flags[113]``), and all 699 detector endpoints passed
with +0.552 ns at worst.

The pair select paths, which set the level's worst path in rfix16-route-6
at +0.481 ns, now keep +0.948 ns. The select's clock arrives 1.691 ns after
the edge and the capture clocks of the two lanes 1.399 and 1.426 ns, so
0.29 ns of the clock spread falls against them, against 0.435 ns in
rfix16-route-6. The worst path inside the block is now lane 0's threshold
multiply, the second path of sign-off's report at +0.552 ns. From the Booth
step count ``booth_count[0]`` it passes 31 cells, eleven of them placement
buffers, two of which drive over 100 fF, and a ``nand3_1`` on the way
drives 58 fF with a 0.80 ns slew:

.. code-block:: text

     4   31.3272    0.1404    0.4392    2.0436 ^ u_detector.booth_count[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     8  111.6158    0.3606    0.3925    3.8893 ^ u_detector/place15203/X (sg13g2_buf_2)
     8  106.8417    0.1859    0.4349    4.3242 ^ u_detector/place15202/X (sg13g2_buf_4)
     5   44.5524    0.2890    0.3720    4.6962 ^ u_detector/place15201/X (sg13g2_buf_1)
     1   58.1001    0.8035    0.7480    7.7226 v u_detector._08037_/Y (sg13g2_nand3_1)
     1   16.8779    0.3021    0.2037    8.6329 ^ u_detector._08610_/Y (sg13g2_o21ai_1)
                                        0.5517   slack (MET)

5.3 Open
--------

In ``rfix`` only the one-lane network exists. In rfix16-route-7 the two-lane
network is placed, routed and timed, and its worst path is lane 0's
threshold multiply (+0.552 ns), only 15 ps more than the level's worst path
at the record input. If that margin must grow, the fanout of
``booth_count`` and the ``nand3_1`` on its path are the places to start.

6 Planned size
==============

The plan estimated about 31,000 placed cells, including 3,000 for the clock
tree and repair. The table below is the output of ``flow/size_by_unit.py``
on route-11. Synthesis counts every cell of the netlist of ``make synth``
with units kept as modules, buffers included, which the floorplan removes.
The routed count includes the tie and repair cells that carry the unit's
name. Clock tree, antenna diodes, taps and fill are counted apart, and the
kit has no tap cells. Areas are Liberty areas at synthesis and cell
outlines after routing.

..
   Generated by python3 flow/size_by_unit.py build/flow/results/ihp-sg13g2/rfix/base --database build/flow/results/ihp-sg13g2/rfix/eco/6_final.odb --run route-11

.. table:: Cells by unit, run route-11

   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========
   Unit                 Plan    Synthesis  Buffers  Area (um2)  Routed  Ties   Repair  Area (um2)
   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========
   ``u_input_buffer``   900     1,290      83       23,880      1,757   353    199     31,716
   ``u_window``         1,600   3,715      243      42,632      3,807   162    175     43,754
   ``u_regfile``        5,200   13,757     1,355    212,923     15,784  1,516  1,867   231,427
   ``u_butterfly``      5,500   9,509      740      124,659     10,078  858    453     137,624
   ``u_fft_sequencer``  700     292        13       4,699       322     31     13      5,726
   ``u_power``          1,800   3,909      141      44,462      4,067   189    111     46,949
   ``u_tile_buffer``    600     703        43       12,098      1,502   580    264     20,695
   ``u_detector``       3,800   4,572      311      56,980      5,029   385    384     66,091
   ``u_cluster``        2,300   1,460      18       12,197      1,462   0      20      12,207
   ``u_accumulator``    4,300   8,450      650      99,663      8,847   600    451     108,459
   ``u_record_out``     800     1,947      116      33,737      2,436   389    220     41,038
   ``u_config_ring``    500     416        20       8,392       475     31     49      10,469
   top-level logic              29         1        445         704     2      675     5,866
   clock tree           3,000                                   1,563                  61,318
   antenna diodes                                               83                     452
   tap cells                                                    0                      0
   total, fill aside    31,000  50,049     3,734    676,767     57,916  5,096  4,881   823,792
   fill                                                         92,765                 897,437
   SRAM macros          5       5                   277,674     5                      277,674
   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========

The totals agree with sign-off's figures for route-11 (50,049 synthesized
cells, 57,916 placed cells and 823,792 um2 of cells). The estimate was low
in four places:

- The register file came out at 3.0 times its estimate. Its 1,644 flops
  alone are nearly a third of the 5,200 cells, and the three 32-way read
  selects of 36 bits and the write priority take 10,598 AND-OR gates.
- The datapath units with wide registers grew by a factor of 1.8 to 3.0:
  the butterfly (324 ``split_q`` bits and the carry-save rows), the window,
  the power stage, the accumulator and the record output.
- The plan's 3,000 cells for the tree and repair had to cover 1,563 clock
  tree cells, 4,881 repair buffers and 5,096 tie cells. The flow gives every
  tied pin its own tie cell, and 4,524 of them hold the reset input of a
  scan flop whose register has no reset. The plan had no ties at all.
- The detector estimate was made for two lanes and was still low at one.

The cluster logic, the sequencer and the configuration ring came out below
their estimates.

The corrected planned size is therefore about 58,000 placed cells (fill
aside) at ``LANES = 1``, with 824,000 um2 of cells and 277,674 um2 of
SRAMs, as measured in route-11. The 98 synthesized cells that route-11 has
beyond route-9 (58,048 placed cells, 826,196 um2) all lie in the
accumulator (8,450 against 8,352), whose kept bin input was rewritten for
two lanes. Against route-7 (57,618 cells, 806,169 um2) the write select
copies added 192 flops and their ties. Nothing was added to or removed from
the design to meet a size. The frozen outline was sized from route-4's
routed area and holds this design at 52.4% utilization by sign-off's count,
or 53.7% of the core less the keep-out by the layout check's.

The same table for rfix16-route-7 is listed below. Its plan column is the
plan of ``rfix``, whose detector estimate was made for two lanes.

..
   Generated by python3 flow/size_by_unit.py build/flow16/results/ihp-sg13g2/rfix/base --database build/flow16/results/ihp-sg13g2/rfix/eco/6_final.odb --run rfix16-route-7

.. table:: Cells by unit, run rfix16-route-7

   ===================  ======  =========  =======  ==========  =======  =====  ======  ==========
   Unit                 Plan    Synthesis  Buffers  Area (um2)  Routed   Ties   Repair  Area (um2)
   ===================  ======  =========  =======  ==========  =======  =====  ======  ==========
   ``u_input_buffer``   900     1,290      83       23,880      1,762    353    204     31,658
   ``u_window``         1,600   3,715      243      42,632      3,831    162    199     43,959
   ``u_regfile``        5,200   13,757     1,355    212,923     15,933   1,516  2,016   232,015
   ``u_butterfly``      5,500   9,509      740      124,659     10,170   858    545     138,609
   ``u_fft_sequencer``  700     295        13       4,679       338      31     26      5,864
   ``u_power``          1,800   3,909      141      44,462      4,146    189    190     47,697
   ``u_tile_buffer``    600     703        43       12,098      1,609    580    371     22,030
   ``u_detector``       3,800   7,752      515      92,896      9,748    632    1,881   122,118
   ``u_cluster``        2,300   1,460      18       12,197      1,495    0      53      12,485
   ``u_accumulator``    4,300   9,221      766      111,840     10,239   702    1,084   128,318
   ``u_record_out``     800     1,947      116      33,737      2,518    389    302     41,929
   ``u_config_ring``    500     416        20       8,392       478      31     52      10,500
   top-level logic              29         1        445         820      2      791     7,328
   clock tree           3,000                                   1,435                   54,724
   antenna diodes                                               96                      523
   tap cells                                                    0                       0
   total, fill aside    31,000  54,003     4,054    724,840     64,618   5,445  7,714   899,757
   fill                                                         109,565                 1,045,996
   SRAM macros          5       5                   277,674     5                       277,674
   ===================  ======  =========  =======  ==========  =======  =====  ======  ==========

At two lanes, for which its estimate was made, the detector synthesized to
7,752 cells, 2.0 times the plan. Against route-11, the second lane added
4,719 routed cells to the detector (9,748 against 5,029) and 1,392 to the
accumulator, and repair buffers rose from 4,881 to 7,714, 1,881 of them in
the detector. The register file, butterfly and window synthesize to the
same cell counts as in ``rfix`` and came out within 1% of route-11's routed
counts. In all, ``rfix16`` has 64,618 routed cells (fill aside) and
899,757 um2 of cells, 12% more cells and 9% more cell area than ``rfix``.
The frozen outline holds rfix16-route-7 at 52.3% of the core less the
keep-out by the layout check's count, or 51.0% of the whole core by
sign-off's. The accumulator change that followed rfix16-route-6 (run record
rfix16 register differences from RTL, Section 4) is part of this run, whose
netlist synthesized to 54,003 cells, 468 fewer than route-6's. It routed
1,231 fewer cells than route-6 with 10,148 um2 less cell area, and 765 of
those cells were repair buffers.

7 Power
=======

Release 1.3 lowers the workload power at the same function, clock, outline
and pins (specification, Section 11). The breakdown of release 1.2 put
three quarters of the power in the clock tree and the flops, and half of
the flops on the free-running clock. The RTL adds 14 clock gates on
registers that already loaded through an enable, so no register's next
state changes, and both levels' clock trees take ``sg13g2_buf_4`` leaves,
no dummy loads and ``rfix16``'s method of release 1.1. The register file,
the butterfly and the power stage are unchanged (power run record,
Sections 1 and 2).

Sign-off's groups on the workload at the typical corner are listed below in
mW, for release 1.2 (route-12, rfix16-route-8) and the release run of 1.3
(route-16, rfix16-route-12).

.. table:: Power by group, before and after

   =============  ============  ============  ============  ============
   Group          ``rfix``      ``rfix``      ``rfix16``    ``rfix16``
                  1.2           1.3           1.2           1.3
   =============  ============  ============  ============  ============
   clock          20.22         9.76          21.02         12.58
   sequential     21.70         18.63         23.84         20.86
   combinational  9.44          9.52          11.37         11.41
   macro          3.07          3.07          6.02          6.02
   total          54.43         40.97         62.26         50.87
   =============  ============  ============  ============  ============

Summed by unit, the clock tree fell from 19.75 to 9.05 mW at ``rfix`` and
from 20.45 to 11.72 mW at ``rfix16``, the record output from 1.69 to
0.07 mW and from 1.68 to 0.09 mW, the input buffer from 1.64 to 0.78 mW and
from 1.76 to 1.01 mW, and the tile buffer from 0.99 to 0.63 mW and from 1.05
to 0.71 mW. No other unit moved by more than 0.15 mW (power run record,
Section 4). Both levels are signed off at 1.3. Sections 2 to 6 give the
figures of release 1.1 unless they name a run of 1.3, and the README's
table of targets gives those of 1.3.

8 Not run
=========

The following was not run for this report:

- timing of the risks at the typical and fast corners and in the shift
  mode, for which only sign-off's worst figures and the fast-corner hold of
  the SRAM inputs are quoted,
- a congestion map of global routing around the SRAMs, which neither
  route-11 nor rfix16-route-7 wrote,
- the port paths of ``risk_paths.tcl`` with sign-off's reference pins,
  whose figures are taken from sign-off instead.
