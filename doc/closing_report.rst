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

Every figure of ``rfix`` belongs to run route-9, the ``make signoff`` from a
fresh clone in an empty build folder, unless a figure names route-7, the
last run before the closure. Route-9 reproduced route-8's database figure
for figure, so the project's scripts below were run on route-8's build
folder (``build/flow5``) and sign-off's figures are those of its run on the
same database (``build/signoff/flow5``). The database is the ECO variant,
which sign-off reads. In route-8 the ECO stage tried one round, gained
nothing and kept the routed database. Timing is at the slow corner (1.08 V,
125 C) in the functional mode on the extraction made as sign-off makes it
(``*C_UNIT 1.12 PF``), with 5% derates and 0.25 ns setup uncertainty, unless
a figure says otherwise.

Sign-off's figures of route-9 meet every limit of the specification: setup
+0.079 ns and hold +0.034 ns (fast corner), no slew, capacitance or fanout
pin over its limit, no DRC marker, LVS clean and 384 cycles per record.
Route-7 had missed setup by 0.604 ns on 19 endpoints, with 16 slew and 7
capacitance pins over. The changes between the two runs are described in the
run record Closure runs of the block, Section 1.

Every figure of ``rfix16`` belongs to run rfix16-route-6, a ``make
LEVEL=rfix16 FLOW_CORES=8 JOBS=8 signoff-level`` from a fresh clone of
commit 95af0e0 with a new build folder, at the frozen outline. Its RTL
predates the change that ties bin bit 0 of the accumulator's kept bin low at
two lanes (run record rfix16 register differences from RTL, Section 4), so
the release run of ``rfix16`` will replace these figures. The ECO stage ran
two rounds, gained nothing and kept the routed database. The project's
scripts were run on route-6's own build folder, with the same corner,
extraction and constraints as for ``rfix``.

Sign-off's verdict on rfix16-route-6 was SIGNOFF FAIL with 26 checks
passed. Setup had +0.481 ns at the slow corner, no slew, capacitance or
fanout pin was over its limit, LVS was clean and the workload ran at 256
cycles per record. These checks missed:

- hold at the fast corner, by 0.009 ns on two scan data pins of the
  register file in both modes (Section 2.3),
- DRC, with two NW.b1 markers below pair A's pin edge (Section 4.3),
- the ``rtl`` check, with 98 differences in the accumulator's product terms,
  which the change named above removes,
- the record of the run, since no sign-off run of ``rfix16`` has been
  recorded yet.

The figures come from the sources listed below, those of ``rfix16`` from the
same files under ``build/flow16`` and ``build/signoff/rfix16``.

.. table:: Sources of the figures

   ================================================  ==================================================================
   Source                                            Content
   ================================================  ==================================================================
   ``build/signoff/flow5/report.json``               sign-off's checks, slack at every corner, electrical checks
   ``build/signoff/flow5/timing/func/*/``            sign-off's timing reports (``setup.rpt``, ``hold.rpt``)
   ``flow/regfile_report.tcl``                       register file box, read and write slack, masters
   ``flow/risk_paths.tcl``                           slack through each risk, unit placement, register file masters
   ``flow/size_by_unit.py``                          cells and area by unit at synthesis and after routing
   ``tb/nostall/run.sh``                             FFT no-stall simulation on the RTL and both netlists
   ``build/flow5/logs/.../base/5_1_grt.log``         global routing resources, congestion and overflow
   ``flow/region_report.tcl``                        cell density of the placement regions (``make region-report``)
   ``build/flow16/floorplan/floorplan.json``         floorplan record of ``rfix16``: macros, keep-out, regions
   ================================================  ==================================================================

The scripts were run as follows, in 25 s, 25 s and 4 s on one thread.

.. code-block:: text

   ECO=build/flow5/results/ihp-sg13g2/rfix/eco
   REGFILE_ODB=$ECO/6_final.odb REGFILE_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/regfile_report.tcl

   RISK_ODB=$ECO/6_final.odb RISK_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/risk_paths.tcl

   python3 flow/size_by_unit.py build/flow5/results/ihp-sg13g2/rfix/base \
     --database $ECO/6_final.odb --run route-9

The scripts were run on ``rfix16``'s build folder as follows, in 24 s,
24 s, 4 s and 3 s on one thread. ``make region-report`` reads the ECO
variant's final database and the floorplan record.

.. code-block:: text

   ECO=build/flow16/results/ihp-sg13g2/rfix/eco
   REGFILE_ODB=$ECO/6_final.odb REGFILE_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/regfile_report.tcl

   RISK_ODB=$ECO/6_final.odb RISK_SPEF=$ECO/6_final_slow.spef \
     openroad -exit -no_init -threads 1 flow/risk_paths.tcl

   python3 flow/size_by_unit.py build/flow16/results/ihp-sg13g2/rfix/base \
     --database $ECO/6_final.odb --run rfix16-route-6

   make LEVEL=rfix16 region-report

``risk_paths.tcl`` reads the routed database, the slow-corner Liberty of the
cells and SRAMs, ``flow/rfix_func.sdc`` and the slow-corner SPEF, and
reproduces sign-off's worst setup path with the same start and end points
(+0.079 ns in route-9, +0.481 ns in rfix16-route-6). It stops with
``RISK FAIL`` when an input is missing or a path it asks for is not timed.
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
  placement, Section 2). In route-9 the array spans 510.24, 430.92 to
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

   REGFILE register box 499.20 430.92 1100.16 1009.26 um, 601.0 x 578.3 um
   REGFILE cell area 232472 um2, 0.669 of the register box
   REGFILE masters of all 15856 cells are sg13g2 standard cells, none a latch (sg13g2_dlh*, sg13g2_dll*), macro or memory
   REGFILE parasitics 6_final_slow.spef, *C_UNIT 1.12 PF
   REGFILE read slack 1.795 ns, u_regfile.read1_select_q[16]$_DFF_PN0_/Q to u_regfile.read1_data[29]$_DFF_P_/D
   REGFILE write slack 0.807 ns, u_window.g_component[1].sum_q[15]$_DFF_P_/Q to u_regfile.g_entry[4].value[28]$_DFF_P_/D
   REGFILE PASS

The figures of route-7 and route-9 of ``rfix`` and of rfix16-route-6 are
compared below. The box is taken over the flop outlines, the centre over
cell origins, and the middle 90% leaves out the farthest 5% of the cells on
each side in each direction. Slack is from ``risk_paths.tcl`` on sign-off's
kind of extraction in every run.

.. table:: Register file, runs route-7, route-9 and rfix16-route-6

   ================================================  ===========================================  ===========================================  ===========================================
   Figure                                            route-7                                      route-9                                      rfix16-route-6
   ================================================  ===========================================  ===========================================  ===========================================
   Routed cells, ties and repair included            15,426                                       15,856                                       15,894
   Box of the flops (um)                             10.08, 408.24 to 1044.48, 979.02             499.20, 430.92 to 1100.16, 1009.26           385.44, 457.38 to 988.80, 1031.94
   Size of the box (um)                              1034.4 x 570.8                               601.0 x 578.3                                603.4 x 574.6
   Middle 90% of all cells (um)                      134, 416 to 1023, 854                        530, 442 to 1065, 987                        432, 461 to 930, 1017
   Centre of the register file (um)                  640, 647                                     794, 715                                     678, 740
   Centre of the butterfly (um)                      339, 989                                     297, 904                                     279, 983
   Read slack, R0 and R1, select to operand          +0.571 ns                                    +1.795 ns                                    +4.173 ns
   Read slack, entry to operand                      +4.728 ns                                    +4.809 ns                                    +5.074 ns
   Drain slack, R2                                   +1.424 ns                                    +2.170 ns                                    +4.166 ns
   Write slack, worst                                -0.604 ns, from ``select2_q``                +0.807 ns, from the window (W2)              +1.768 ns, from the window (W2)
   Write endpoints failing                           11                                           0                                            0
   Write select to entry                             -0.604 ns                                    +4.549 ns                                    +5.669 ns
   Write data, W0 and W1 from the butterfly          +1.832 ns                                    +2.233 ns                                    +4.412 ns
   Write data, W2 from the window                    +0.029 ns                                    +0.807 ns                                    +1.768 ns
   Write decode to selects                           +5.090 ns                                    +2.540 ns                                    +3.585 ns
   Entry clock gate enable                           +5.988 ns                                    +6.610 ns                                    +6.786 ns
   Flops                                             1,452                                        1,644                                        1,644
   Clock gates                                       32                                           32                                           32
   AND-OR gates                                      10,598                                       10,598                                       10,598
   Buffers and inverters                             2,031                                        2,066                                        2,104
   Tie cells                                         1,324                                        1,516                                        1,516
   ================================================  ===========================================  ===========================================  ===========================================

The 192 added flops are the write select copies. Their worst path has
4.549 ns left, so the write selects no longer limit the register file. The
worst write path is now the window's W2 data, whose rounding output reaches
all 32 entries of a bit through one inverter and two buffers:

.. code-block:: text

     1    0.081    0.665    5.470 v u_window._3696_/Y (sg13g2_xnor2_1)
     8    0.181    0.843    6.313 ^ u_regfile._15824_/Y (sg13g2_inv_2)
     7    0.224    0.862    7.175 ^ u_regfile/place12354/X (sg13g2_buf_2)
     5    0.200    1.172    8.346 ^ u_regfile/place12352/X (sg13g2_buf_1)
     1    0.004    0.472    8.819 v u_regfile._17565_/Y (sg13g2_a22oi_1)
                            0.807   slack (MET)

The worst read path starts at ``read1_select_q[16]``, which reaches its 36
read gates through three ``buf_1`` cells, each on about 0.2 pF, and then
passes six levels of the AND-OR tree.

In rfix16-route-6 the register file report gave the lines below. The
array is as dense as in route-9 (0.669 of the flop box). The worst write
path has 1.768 ns left, 0.961 ns more than in route-9, and the worst read
path 4.173 ns, 2.378 ns more. The worst write path is again the window's W2
data, into ``g_entry[24].value[34]``.

.. code-block:: text

   REGFILE register box 385.44 457.38 988.80 1031.94 um, 603.4 x 574.6 um
   REGFILE cell area 231980 um2, 0.669 of the register box
   REGFILE masters of all 15894 cells are sg13g2 standard cells, none a latch (sg13g2_dlh*, sg13g2_dll*), macro or memory
   REGFILE read slack 4.173 ns, u_regfile.read0_select_q[27]$_DFF_PN0_/Q to u_regfile.read0_data[5]$_DFF_P_/D
   REGFILE write slack 1.768 ns, u_window.g_component[1].sum_q[13]$_DFF_P_/Q to u_regfile.g_entry[24].value[34]$_DFF_P_/D
   REGFILE PASS

The masters were checked in the routed database by name twice.
``regfile_report.tcl`` refuses any ``u_regfile`` cell that is not an
``sg13g2`` standard cell or that is a latch, a macro or a memory, and
``risk_paths.tcl`` also refuses tristate cells (``sg13g2_einv*``,
``sg13g2_ebuf*``). Neither refused an instance in route-9. The damaged
case of ``tests/cases/regfile`` adds one ``sg13g2_dlhq_1`` under
``u_regfile`` to a copy of route-9's database, and both scripts stopped on
it:

.. code-block:: text

   REGFILE FAIL: 1 cells are neither standard-cell flops nor logic, first u_regfile.damaged_latch (sg13g2_dlhq_1)
   RISK FAIL: u_regfile.damaged_latch is sg13g2_dlhq_1, neither a flop nor a multiplexer or gate

The same case on rfix16-route-6's database (the copy that ``make
LEVEL=rfix16 regfile-report-damaged`` writes, read again by
``risk_paths.tcl``) stopped both scripts with the same two lines. Neither
script refused an instance of route-6's own database.

2.3 Open
--------

The register file has 0.807 ns left on writes and 1.795 ns on reads. The
block's worst path (+0.079 ns) ends at a read address register and is
listed with the FFT pipeline in Section 3.2. The array raised the cell
density around the register file (0.669 of its flop box against 0.366 in
route-7), and the clock tree was not tuned again for it, so the clock skew
at the slow corner rose from 0.380 to 0.464 ns (run record Closure runs of
the block, Section 3). Timing passes with it.

In rfix16-route-6 the register file has 1.768 ns left on writes and
4.173 ns on reads, but it holds sign-off's only timing miss. Hold at the
fast corner fails by 0.009 ns on two scan data pins (``SCD``) in both
modes, each fed by a write select copy of its own entry:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.009396 ns (at least 0),
     u_regfile.g_entry[31].g_group[3].select1_q$_DFF_P_/Q to u_regfile.g_entry[31].value[32]$_DFF_P_/SCD;
     2 of 10793 endpoints miss, by 0.01776 ns in all

The second endpoint is ``g_entry[15].value[2]`` (-0.008 ns, from
``select2_q``). Route-5 had missed in the same way on four endpoints by up
to 0.013 ns (run record rfix16 first full pass, Section 3). The ECO stage
read the same -0.009 ns on its own extraction this time and did not repair
it, so the miss stays open for the release run.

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
workload case on the RTL and on route-9's synthesized and final netlists.
Its figures are listed below.

.. table:: No-stall simulation, run route-9

   ==============================================  ========  ===========  ========  ==========
   Figure                                          RTL       Synthesized  Final     Required
   ==============================================  ========  ===========  ========  ==========
   Butterfly issue cycles                          12,288    12,288       12,288    12,288
   Wait cycles between stages                      0         0            0         0
   Read to write-back, butterfly (cycles)          6         6            6         at most 6
   Read to write-back, sample load (cycles)        3         3            3         3
   Records checked against the model               48 of 48  48 of 48     48 of 48  all
   Simulation time                                 19 s      153 s        216 s
   ==============================================  ========  ===========  ========  ==========

The netlist runs watch the second result stage under the names that
synthesis keeps (``result_valid_q[1]``, ``write0_early_address``,
``write1_early_address``). With the damaged sequencer of
``tests/cases/nostall`` the simulation counted 862 wait cycles and ended in
``NOSTALL FAIL``.

The same simulation ran in the own checks of rfix16-route-6 on that run's
RTL and netlists. At two lanes the 48 dwells take 15,590 cycles.

.. table:: No-stall simulation, run rfix16-route-6

   ==============================================  ========  ===========  ========  ==========
   Figure                                          RTL       Synthesized  Final     Required
   ==============================================  ========  ===========  ========  ==========
   Butterfly issue cycles                          12,288    12,288       12,288    12,288
   Wait cycles between stages                      0         0            0         0
   Read to write-back, butterfly (cycles)          6         6            6         at most 6
   Read to write-back, sample load (cycles)        3         3            3         3
   Records checked against the model               48 of 48  48 of 48     48 of 48  all
   Simulation time                                 16 s      137 s        195 s
   ==============================================  ========  ===========  ========  ==========

The damaged sequencer counted 866 wait cycles at two lanes and ended in
``NOSTALL FAIL``.

The slack of each stage of the FFT pipeline is listed below.

.. table:: FFT pipeline slack, runs route-7, route-9 and rfix16-route-6

   ==============================================  ===========  ===========  ==================================================  ==============
   Stage                                           route-7      route-9      Worst endpoint in route-9                           rfix16-route-6
   ==============================================  ===========  ===========  ==================================================  ==============
   Sequencer to read address registers             +1.765 ns    +0.079 ns    ``u_regfile.read2_select_q[14]``                    +1.759 ns
   Read select to operand register                 +0.571 ns    +1.795 ns    ``u_regfile.read1_data[29]``                        +4.173 ns
   Operand to product tree (``split_q``)           +0.572 ns    +1.639 ns    ``u_butterfly.g_component[1]...g_adder[0].z[18]``   +3.133 ns
   Twiddle code to product tree (``split_q``)      -0.192 ns    +0.777 ns    ``u_butterfly.g_component[1]...g_adder[0].z[13]``   +2.714 ns
   Carry-save rows                                 +3.908 ns    +4.915 ns    ``u_butterfly.product_sum_q``                       +5.196 ns
   Result registers                                +0.787 ns    +3.759 ns    ``u_butterfly.result_top_q``                        +3.730 ns
   Results to entries (W0, W1)                     +1.832 ns    +2.233 ns    ``u_regfile.g_entry[6].value[26]``                  +4.412 ns
   Window to entries (W2)                          +0.029 ns    +0.807 ns    ``u_regfile.g_entry[4].value[28]``                  +1.768 ns
   ==============================================  ===========  ===========  ==================================================  ==============

The butterfly occupies 72, 631 to 559, 1126 um (middle 90%), north-west of
the register file. The twiddle code stage, which missed in route-7 on a
``nor2_1`` Booth decode driving 214 fF, now passes with 0.777 ns, and no pin
of the butterfly is over its slew limit.

The worst path of ``rfix`` is the sequencer's slot register into the
decoded read select of R2, at +0.079 ns as sign-off reports it:

.. code-block:: text

     1  182.2408    1.1774    0.9481    4.6531 ^ u_fft_sequencer._275_/Y (sg13g2_nor2_2)
     6  173.5253    0.5577    0.8668    5.5200 ^ place13141/X (sg13g2_buf_2)
     6   81.7985    0.5223    0.6218    6.1418 ^ place13140/X (sg13g2_buf_1)
     3  154.3848    2.0882    1.9150    8.0568 v u_regfile._15617_/Y (sg13g2_nand3_1)
     2   60.4651    0.3285    0.6812    8.7380 v u_regfile/place12878/X (sg13g2_buf_1)
     1   31.1137    0.6641    0.6789    9.4169 ^ u_regfile._15633_/Y (sg13g2_nor3_1)

The sequencer's decode reaches the register file through two buffers, and
a ``nand3_1`` of the select decode there drives 154 fF with a 2.09 ns slew.

In rfix16-route-6 the same stage keeps +1.759 ns, from
``u_fft_sequencer.slot[2]`` into ``u_regfile.read0_select_q[9]``. The flow
of that level moves the repair buffers of the register file's region back
beside their pins, which had raised this path from -0.001 to +1.682 ns on
the placed trial (run record of the rfix16 flow trials, Section 2.2). Every
stage of the pipeline has at least 1.7 ns left there. The result registers'
worst endpoint is ``result_bottom_q`` (+3.730 ns) and the twiddle code's is
``u_butterfly.g_component[0]...g_adder[0].x[8]``, from
``cosine_code_q[17]``.

3.3 Open
--------

The sequencer to read address stage keeps 0.079 ns in ``rfix``, the
smallest margin of the block. Sizing the ``nand3_1`` of the decode is the
first remedy, since the stage cannot be split without a new schedule. The
flow settings of ``rfix16`` that gave that stage +1.759 ns have not been
tried on ``rfix``, whose release must stay unchanged. The latencies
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
- taps each SRAM clock early from the tree (0.27 to 0.49 ns lead at the slow
  corner by the flow's tree step), for the hold of the SRAM inputs.

The keep-out holds a hard placement blockage, obstructions on every metal
layer and no rows (Section 9.3). The record output lies at the east edge
below it.

``rfix16`` keeps these measures and adds a region for each detector lane
over the x overlap of the two SRAMs that the lane reads (specification,
Section 9.10). Its floorplan record gives the positions below. The pin edge
is the macro edge that holds its pins.

.. table:: Macros, keep-out and regions of rfix16 (floorplan record of rfix16-route-6)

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

The SRAM paths of route-9 are listed below. Hold is at the slow corner, and
the distance is the farthest read data register from the macro's outline.

.. table:: SRAM paths, run route-9

   =================================  ===========  ===========  ===========  ==============
   SRAM                               Read (ns)    Input setup  Input hold   Read registers
   =================================  ===========  ===========  ===========  ==============
   ``u_input_buffer.u_input_sram``    +0.973       +4.323       +0.211       5.2 um
   ``u_tile_buffer.u_tile_sram_a0``   +1.996       +3.467       +0.111       55.1 um
   ``u_tile_buffer.u_tile_sram_a1``   +2.468       +4.300       +0.120       43.8 um
   ``u_tile_buffer.u_tile_sram_b0``   +2.547       +4.219       +0.416       9.7 um
   ``u_tile_buffer.u_tile_sram_b1``   +2.625       +4.788       +0.766       9.7 um
   =================================  ===========  ===========  ===========  ==============

The tile traffic reached +4.080 ns from the power stage into the SRAM
inputs and +0.632 ns from the tile read registers into the detector. Hold
was met at every corner, worst +0.034 ns at the fast corner from the power
stage's data into tile SRAM a0 (``A_DIN[12]``). The record outputs had
+2.410 ns to the port budget, and the worst path into ``u_record_out`` had
+2.769 ns, from ``m_axis_tready``.

The SRAM paths of rfix16-route-6 are listed below in the same way, with
the hold of the SRAM inputs at the fast corner added from sign-off's timing
table (``timing/func/fast_1p32V_m40C/sta.tsv``).

.. table:: SRAM paths, run rfix16-route-6

   =================================  ===========  ===========  ===========  ===========  ==============
   SRAM                               Read (ns)    Input setup  Input hold   Hold, fast   Read registers
   =================================  ===========  ===========  ===========  ===========  ==============
   ``u_input_buffer.u_input_sram``    +0.898       +4.309       +0.240       +0.055       9.0 um
   ``u_tile_buffer.u_tile_sram_a0``   +2.181       +4.550       +0.164       +0.005       17.3 um
   ``u_tile_buffer.u_tile_sram_a1``   +2.281       +5.460       +0.137       +0.038       13.5 um
   ``u_tile_buffer.u_tile_sram_b0``   +2.305       +4.757       +0.300       +0.092       17.3 um
   ``u_tile_buffer.u_tile_sram_b1``   +2.261       +5.072       +0.307       +0.099       9.7 um
   =================================  ===========  ===========  ===========  ===========  ==============

Pair A's read registers now lie as close to their macros as pair B's (at
most 17.3 um, against 55.1 um in route-9), since the band below pair A's pin
edge keeps its rows in ``rfix16`` (run record of the rfix16 flow trials,
Section 2.5). The tile traffic of rfix16-route-6 had +5.125 ns from the
power stage into the SRAM inputs and +1.220 ns from the tile read registers
into the detector, and the record output +2.638 ns from ``m_axis_tready``.
The thinnest SRAM input hold is +0.005 ns at the fast corner, from the power
stage's ``power_data[24]`` into ``a0``'s ``A_DIN[24]``. The least SRAM clock
lead in the project's clock report of route-6 is 0.239 ns at the slow
corner, against the planned 0.5 ns.

The cell density of the placement regions on the final layout of
rfix16-route-6 (``make region-report``) is listed below. Members are the
cells of the units that the region holds (the four FFT units, or the lane's
detector registers), and all cells include every other cell whose centre
lies in the region.

.. table:: Region density, run rfix16-route-6

   ====================  ==========  =======  ========  ===================================================
   Region                Area (um2)  Members  All       Largest units, share of the area
   ====================  ==========  =======  ========  ===================================================
   FFT region, west box  563,916     50.6%    56.5%     butterfly 22.8%, register file 19.6%, window 7.5%
   FFT region, east box  197,465     56.5%    66.6%     register file 53.9%, top and tree 6.1%
   lane 0 region         131,580     12.2%    24.1%     detector 14.9%, accumulator 2.8%
   lane 1 region         131,580     12.3%    24.2%     detector 15.3%, accumulator 1.8%
   ====================  ==========  =======  ========  ===================================================

The lane's own registers fill an eighth of each lane region, and all cells
inside about a quarter. The east box of the FFT region, which holds most of
the register file's array, is the densest of the regions.

Global routing ended with no overflow after four extra iterations. Its
final report is listed below.

.. table:: Global routing, run route-9

   ========  ==============  ==============  =========  ========
   Layer     Resources       Demand          Usage      Overflow
   ========  ==============  ==============  =========  ========
   Metal2    178,844         89,615          50.11%     0
   Metal3    337,151         155,868         46.23%     0
   Metal4    388,527         65,775          16.93%     0
   Metal5    435,200         86,304          19.83%     0
   ========  ==============  ==============  =========  ========

The capacity reserved by layer, the macros and the blockages cut the
Metal2 resources by 60.8% and Metal3 by 42.4%. Global routing wirelength
fell from route-7's 4,130,114 um to 3,808,800 um, as the register file plan
had done in its trial (run record Register file placement, Section 4).
Detailed routing ended with no violation, and sign-off found no DRC marker
and no antenna violation. The layout check found no cell, macro, wire or
pin in the keep-out.

Global routing of rfix16-route-6 ended with no overflow after five extra
iterations. Its final report is listed below.

.. table:: Global routing, run rfix16-route-6

   ========  ==============  ==============  =========  ========
   Layer     Resources       Demand          Usage      Overflow
   ========  ==============  ==============  =========  ========
   Metal2    198,377         109,197         55.05%     0
   Metal3    374,657         189,516         50.58%     0
   Metal4    431,420         79,757          18.49%     0
   Metal5    482,401         72,621          15.05%     0
   ========  ==============  ==============  =========  ========

The reductions of Metal2 and Metal3 (60.9% and 42.4%) are those of ``rfix``,
and the wirelength was 4,325,220 um. Metal2 and Metal3 use 4.9 and 4.4
points more of their resources than in route-9. The congestion report that
global routing wrote at its fifth extra iteration (``congestion-5.rpt``)
lists 26 cells of the routing grid, each one track over on a vertical layer,
all on the west edge beside the input SRAM (x = 0 to 7.2 um, y = 172.8 to
360.0 um). Among the nets there are the sample stream's, whose pins lie just
north of the input SRAM. That overflow was gone in the final report.
Detailed routing ended with no violation, and sign-off found no antenna
violation. Its DRC found two markers of one rule, one under each SRAM of
pair A just below its pin edge (y = 1128.62 um):

.. code-block:: text

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
     at (1387.68, 1127.61) in rfix, (930.72, 1127.61) in rfix

Each marker lies at the SRAM's own clock tap buffer
(``clkbuf_early_u_tile_buffer_u_tile_sram_a0_u_macro`` and its ``a1``
twin, both ``sg13g2_buf_16``), which stands in the row whose top edge is
2.18 um below the pin edge. That row exists because the band below pair A
keeps its rows in ``rfix16``. In ``rfix`` the band has no rows, and its
DRC was clean.

The layout check of route-6 found no row, cell, macro, wire or pin in the
keep-out of 252.00 x 253.26 um, pair A 40.32 um west of it, and no
TopMetal2 shape in the GDS.

4.3 Open
--------

Congestion was read only as the per-layer totals of global routing. Global
routing wrote no congestion report file, as it ended without overflow, so
the channels and the band below pair A were not measured on their own.
Pair A's read registers lie up to 55 um from their macro, against 10 um for
pair B, and the cause was not examined. The SRAM figures rest on the kit's
slow-corner Liberty models.

In rfix16-route-6 the two NW.b1 markers at pair A's clock tap buffers fail
sign-off's DRC and must be cleared before the release run. They were not
examined beyond their position. The hold of ``a0``'s data inputs keeps
5 ps at the fast corner, and the SRAM clock leads stay short of the plan.
Congestion was read as the per-layer totals and the one report of the fifth
iteration.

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
and a record leaves every 256 cycles, as the workload of rfix16-route-6
measured.

5.2 Figures
-----------

The detector paths of route-7 and route-9 are listed below.

.. table:: Detector paths, runs route-7 and route-9

   ==============================================  ===========  ===========  ==============================================
   Path                                            route-7      route-9      Worst endpoint in route-9
   ==============================================  ===========  ===========  ==============================================
   Tile read register to sorted registers          +0.473 ns    +0.632 ns    ``u_detector.g_lane[0].sorted[1][16]``
   Sorted to sorted registers                      +2.498 ns    +3.232 ns    ``u_detector.g_lane[0].sorted[2][0]``
   Threshold multiply                              +1.241 ns    +1.502 ns    ``u_detector.g_lane[0].threshold[29]``
   Tile read register to flag register             +0.062 ns    +0.939 ns    ``u_detector.flags[25]``
   All detector endpoints                          +0.062 ns    +0.632 ns    456 endpoints, none failing
   ==============================================  ===========  ===========  ==============================================

The detector lies between the tile pairs, at 750, 174 to 1394, 522 um
(middle 90%) with its centre at 1120, 361 um.

The detector paths of rfix16-route-6 are listed below by lane. The row of
all paths into the sorted registers takes every start point, and its worst
start in both lanes is the pair select ``u_tile_buffer.data_pair[1]``.

.. table:: Detector paths by lane, run rfix16-route-6

   ==============================================  ===========  ===========  ==============================================
   Path                                            Lane 0       Lane 1       Worst endpoint of the worse lane
   ==============================================  ===========  ===========  ==============================================
   Tile read register to sorted registers          +1.419 ns    +1.220 ns    ``u_detector.g_lane[1].sorted[1][28]``
   Sorted to sorted registers                      +2.582 ns    +2.420 ns    ``u_detector.g_lane[1].sorted[1][28]``
   All paths into sorted registers                 +0.928 ns    +0.481 ns    ``u_detector.g_lane[1].sorted[1][28]``
   Threshold multiply                              +0.911 ns    +0.912 ns    ``u_detector.g_lane[0].threshold[28]``
   ==============================================  ===========  ===========  ==============================================

The flag register, which both lanes write, had +1.077 ns, also from the pair
select (``u_detector.flags[56]``), and all 699 detector endpoints passed
with +0.481 ns at worst.

The pair select path of lane 1 is the worst setup path of ``rfix16``, and
sign-off reports it with the same slack and end points. The select fans out
through three buffers to the word multiplexers of the tile buffer, and the
word then passes sixteen gates of the compare and insertion logic:

.. code-block:: text

     6    0.069    0.441    0.627    2.588 ^ u_tile_buffer.data_pair[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8    0.073    0.461    0.500    3.682 ^ u_tile_buffer/place18788/X (sg13g2_buf_1)
     3    0.025    0.310    0.458    4.139 v u_tile_buffer._0619_/Y (sg13g2_o21ai_1)
     5    0.063    0.421    0.490    4.629 ^ u_detector._10466_/Y (sg13g2_inv_1)
     8    0.039    0.253    0.265    8.025 ^ u_detector/fanout20693/X (sg13g2_buf_1)
     1    0.062    0.102    0.227    8.756 v u_detector/place14003/X (sg13g2_buf_4)
                                     0.481   slack (MET)

The select's clock arrives 1.962 ns after the edge and the capture clock
1.527 ns, so 0.435 ns of the clock spread falls against this path. In lane 0
the capture clock arrives 1.544 ns after the edge.

5.3 Open
--------

In ``rfix`` only the one-lane network exists. In rfix16-route-6 the two-lane
network is placed, routed and timed, and it holds the worst setup path of
that level (+0.481 ns). If that margin must grow, the pair select's fanout
and the late clock of the tile buffer's registers are the places to start.
The figures belong to route-6's RTL, which the accumulator change does not
touch in the detector, and the release run of ``rfix16`` has not yet
confirmed them.

6 Planned size
==============

The plan estimated about 31,000 placed cells, including 3,000 for the clock
tree and repair. The table below is the output of ``flow/size_by_unit.py``
on route-9. Synthesis counts every cell of the netlist of ``make synth``
with units kept as modules, buffers included, which the floorplan removes.
The routed count includes the tie and repair cells that carry the unit's
name. Clock tree, antenna diodes, taps and fill are counted apart, and the
kit has no tap cells. Areas are Liberty areas at synthesis and cell
outlines after routing.

..
   Generated by python3 flow/size_by_unit.py build/flow5/results/ihp-sg13g2/rfix/base --database build/flow5/results/ihp-sg13g2/rfix/eco/6_final.odb --run route-9

.. table:: Cells by unit, run route-9

   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========
   Unit                 Plan    Synthesis  Buffers  Area (um2)  Routed  Ties   Repair  Area (um2)
   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========
   ``u_input_buffer``   900     1,290      83       23,880      1,754   353    196     31,737
   ``u_window``         1,600   3,715      243      42,632      3,812   162    180     43,789
   ``u_regfile``        5,200   13,757     1,355    212,923     15,856  1,516  1,939   232,472
   ``u_butterfly``      5,500   9,509      740      124,659     10,073  858    448     137,571
   ``u_fft_sequencer``  700     292        13       4,699       327     31     18      5,790
   ``u_power``          1,800   3,909      141      44,462      4,073   189    117     46,977
   ``u_tile_buffer``    600     703        43       12,098      1,480   580    242     20,356
   ``u_detector``       3,800   4,572      311      56,980      5,034   385    389     66,226
   ``u_cluster``        2,300   1,460      18       12,197      1,463   0      21      12,215
   ``u_accumulator``    4,300   8,352      649      98,451      8,964   600    664     110,415
   ``u_record_out``     800     1,947      116      33,737      2,440   389    224     41,058
   ``u_config_ring``    500     416        20       8,392       474     31     48      10,418
   top-level logic              29         1        445         681     2      652     5,487
   clock tree           3,000                                   1,555                  61,348
   antenna diodes                                               62                     337
   tap cells                                                    0                      0
   total, fill aside    31,000  49,951     3,733    675,555     58,048  5,096  5,138   826,196
   fill                                                         92,873                 895,033
   SRAM macros          5       5                   277,674     5                      277,674
   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========

The totals agree with sign-off's figures for route-9 (49,951 synthesized
cells, 58,048 placed cells and 826,196 um2 of cells). The estimate was low
in four places:

- The register file came out at 3.0 times its estimate. Its 1,644 flops
  alone are nearly a third of the 5,200 cells, and the three 32-way read
  selects of 36 bits and the write priority take 10,598 AND-OR gates.
- The datapath units with wide registers grew by a factor of 1.8 to 3.1:
  the butterfly (324 ``split_q`` bits and the carry-save rows), the window,
  the power stage, the accumulator and the record output.
- The plan's 3,000 cells for the tree and repair had to cover 1,555 clock
  tree cells, 5,138 repair buffers and 5,096 tie cells. The flow gives every
  tied pin its own tie cell, and 4,524 of them hold the reset input of a
  scan flop whose register has no reset. The plan had no ties at all.
- The detector estimate was made for two lanes and was still low at one.

The cluster logic, the sequencer and the configuration ring came out below
their estimates.

The corrected planned size is therefore about 58,000 placed cells (fill
aside) at ``LANES = 1``, with 826,000 um2 of cells and 277,674 um2 of
SRAMs, as measured in route-9. Against route-7 (57,618 cells, 806,169 um2)
the write select copies added 192 flops and their ties. Nothing was added
to or removed from the design to meet a size. The frozen outline was sized
from route-4's routed area and holds this design at 52.5% utilization by
sign-off's count.

The same table for rfix16-route-6 is listed below. Its plan column is the
plan of ``rfix``, whose detector estimate was made for two lanes.

..
   Generated by python3 flow/size_by_unit.py build/flow16/results/ihp-sg13g2/rfix/base --database build/flow16/results/ihp-sg13g2/rfix/eco/6_final.odb --run rfix16-route-6

.. table:: Cells by unit, run rfix16-route-6

   ===================  ======  =========  =======  ==========  =======  =====  ======  ==========
   Unit                 Plan    Synthesis  Buffers  Area (um2)  Routed   Ties   Repair  Area (um2)
   ===================  ======  =========  =======  ==========  =======  =====  ======  ==========
   ``u_input_buffer``   900     1,290      83       23,880      1,771    353    213     32,002
   ``u_window``         1,600   3,715      243      42,632      3,833    162    201     43,999
   ``u_regfile``        5,200   13,757     1,355    212,923     15,894   1,516  1,977   231,980
   ``u_butterfly``      5,500   9,509      740      124,659     10,192   858    567     138,900
   ``u_fft_sequencer``  700     292        13       4,699       341      31     32      5,984
   ``u_power``          1,800   3,909      141      44,462      4,155    189    199     47,755
   ``u_tile_buffer``    600     703        43       12,098      1,612    580    374     21,820
   ``u_detector``       3,800   7,875      528      94,112      10,472   633    2,496   128,398
   ``u_cluster``        2,300   1,460      18       12,197      1,509    0      67      12,572
   ``u_accumulator``    4,300   9,569      786      113,425     10,594   705    1,108   130,288
   ``u_record_out``     800     1,947      116      33,737      2,577    389    361     42,363
   ``u_config_ring``    500     416        20       8,392       469      31     43      10,415
   top-level logic              29         1        445         870      2      841     7,916
   clock tree           3,000                                   1,451                   54,920
   antenna diodes                                               109                     593
   tap cells                                                    0                       0
   total, fill aside    31,000  54,471     4,087    727,660     65,849   5,449  8,479   909,905
   fill                                                         106,670                 1,038,998
   SRAM macros          5       5                   277,674     5                       277,674
   ===================  ======  =========  =======  ==========  =======  =====  ======  ==========

At two lanes, for which its estimate was made, the detector synthesized to
7,875 cells, 2.1 times the plan. Against route-9, the second lane added
5,438 routed cells to the detector (10,472 against 5,034) and 1,630 to the
accumulator, and repair buffers rose
from 5,138 to 8,479, 2,496 of them in the detector. The register file,
butterfly and window synthesize to the same cell counts as in ``rfix`` and
came out within 2% of route-9's routed counts. In all, ``rfix16`` has 65,849
routed cells (fill aside) and 909,905 um2 of cells, 13% more cells and 10%
more cell area than ``rfix``. The frozen outline holds route-6 at 52.8% of
the core less the keep-out by the layout check's count, or 51.4% of the
whole core by sign-off's. The accumulator change that followed route-6
removes three flip-flops and 468 synthesized cells (run record rfix16
register differences from RTL, Section 4), so the release run will come out
slightly smaller.

7 Not run
=========

The following was not run for this report:

- timing of the risks at the typical and fast corners and in the shift
  mode, for which only sign-off's worst figures are quoted,
- a congestion map of global routing around the SRAMs, beyond the one
  report that global routing of rfix16-route-6 wrote at an iteration,
- the scripts on route-9's own build folder, since route-8's folder holds
  a database with the same figures,
- the region density report on ``rfix``,
- any run of ``rfix16`` with the accumulator change, whose figures will
  replace those of rfix16-route-6.
