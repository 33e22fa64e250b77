..
   ----------------------------------------------------------------------------
   closing_report.rst
   Closing report on the known risks and the size
   ----------------------------------------------------------------------------

===========================
rfix closing report
===========================

1 Design and run
================

The block is hardened flat at the frozen outline of 1802.88 x 1202.04 um
with ``LANES = 1``. The Multangular-RFIX requirements (Known risks)
names four risks: the register file against the butterfly, the fixed FFT
latencies, the SRAMs and the keep-out, and the median networks. For each,
the design against it, the figures of the run and what stays open are
given, and the size by unit is compared with the plan.

Every figure belongs to run route-7, the recorded ``make signoff`` whose
sign-off ended in SIGNOFF FAIL on setup (-0.604 ns, 19 of 9717 endpoints),
slew and capacitance (``runs/frozen_pass.rst``). The RTL of the work tree
already differs from route-7 (write selects of the register file copied per
group of bits, and the detector chaining one tile's scan onto the last read
of the previous one), so the figures here will be replaced by those of the
next run. Timing is at the slow corner (1.08 V, 125 C) in the functional
mode with sign-off's extracted parasitics (``*C_UNIT 1.12 PF``), 5% derates
and 0.25 ns setup uncertainty, unless a figure says otherwise.

The figures come from the sources listed below.

.. table:: Sources of the figures

   ============================================  ==================================================================
   Source                                        Content
   ============================================  ==================================================================
   ``build/signoff/rfix/report.json``            sign-off's verdict, slack at every corner, electrical checks
   ``build/signoff/rfix/timing/func/*/``         sign-off's timing reports (``setup.rpt``, ``hold.rpt``)
   ``flow/risk_paths.tcl``                       slack through each risk, unit placement, register file masters
   ``flow/size_by_unit.py``                      cells and area by unit at synthesis and after routing
   ``tb/nostall/run.sh``                         FFT no-stall simulation on the RTL and both netlists
   ``build/flow4/logs/.../5_1_grt.log``          global routing resources, congestion and overflow
   ============================================  ==================================================================

The two scripts of the project were run on route-7 as follows, in 19 s and
4 s. For the next run, its own results folder and the SPEF that its
``make signoff`` writes take the place of these paths.

.. code-block:: text

   RISK_ODB=build/flow4/results/ihp-sg13g2/rfix/base/6_final.odb \
   RISK_SPEF=build/signoff/rfix/parasitics/slow_1p08V_125C.spef \
     openroad -exit -no_init -threads 2 flow/risk_paths.tcl

   python3 flow/size_by_unit.py build/flow4/results/ihp-sg13g2/rfix/base --run route-7

``risk_paths.tcl`` reads the routed database, the slow-corner Liberty of the
cells and SRAMs, ``flow/rfix_func.sdc`` and sign-off's SPEF, and reproduces
sign-off's worst setup path (-0.604 ns) and its 19 failing endpoints. It
stops with ``RISK FAIL`` when an input is missing or a path it asks for is
not timed.

2 Register file against the butterfly
=====================================

2.1 Design
----------

Two read ports each select 36 bits from 32 entries into the complex
multiplier while three write buses return. The register file is therefore
built for short paths and placed with the butterfly:

- Each read address register holds the decoded address (``read0_select_q``
  to ``read2_select_q``, 32 bits each), so a read is one flat AND-OR of 32
  entries into the operand register, one cycle from address register to
  operand register.
- Write enables and addresses arrive one cycle ahead of the data and are
  decoded into registered per-entry selects (``select1_q``, ``select2_q``)
  and a registered clock gate enable (``write_q``), so the decode stays off
  the write path.
- The register file, butterfly, sequencer and window share one placement
  region west of the die centre (specification, Section 9.4).
- The register file holds standard-cell flops, one clock gate per entry and
  multiplexer logic only. Synthesis maps the multiplexers to AND-OR gates.

2.2 Figures
-----------

The figures of route-7 are listed below. The box and centre are taken over
cell origins, and the middle 90% leaves out the farthest 5% of the cells on
each side in each direction.

.. table:: Register file, run route-7

   ================================================  ==========================================================
   Figure                                            route-7
   ================================================  ==========================================================
   Routed cells, ties and repair included            15,426
   Box of the flops (um)                             10.08, 408.24 to 1044.48, 979.02 (1034.4 x 570.8)
   Middle 90% of all cells (um)                      134, 416 to 1023, 854
   Centre of the register file and butterfly (um)    640, 647 and 339, 989
   Read slack, R0 and R1, select to operand          +0.571 ns, ``read0_select_q[12]`` to ``read0_data[26]``
   Read slack, entry to operand                      +4.728 ns
   Drain slack, R2                                   +1.424 ns
   Write slack, worst                                -0.604 ns, ``g_entry[12].select2_q`` to ``g_entry[12].value[25]``
   Write endpoints failing                           11
   Write data slack, W0 and W1 from the butterfly    +1.832 ns
   Write data slack, W2 from the window              +0.029 ns
   Write decode to selects, clock gate enable        +5.090 ns, +5.988 ns
   Masters                                           1,452 flops, 32 clock gates, 10,598 AND-OR gates,
                                                     2,031 buffers and inverters, 1,324 ties
   ================================================  ==========================================================

The masters were checked in the routed database by name. ``risk_paths.tcl``
classifies every instance whose name starts with ``u_regfile`` by its
master, and stops with ``RISK FAIL`` on a latch (``sg13g2_dlh*``,
``sg13g2_dll*``, ``sg13g2_sdl*``), a tristate cell (``sg13g2_einv*``,
``sg13g2_ebuf*``), a macro or a master outside the ``sg13g2_`` library. On
route-7 no instance was refused. On a copy of the database with one
``sg13g2_dlhq_1`` added under ``u_regfile`` it stopped with

.. code-block:: text

   RISK FAIL: u_regfile.damaged_latch is sg13g2_dlhq_1, neither a flop nor a multiplexer or gate

The register file report of ``make signoff`` (``flow/regfile_report.tcl``)
ran on the flow's own nominal extraction in route-7 and gave +1.116 ns read
and +0.012 ns write slack. The figures above are on sign-off's parasitics
and are the ones that count.

Both the worst read and the worst write path start at a select register
that reaches its 36 multiplexers through a chain of ``buf_1`` and ``buf_2``
cells on long wires, since the bits of one entry lie spread over the whole
box. The worst write path reads

.. code-block:: text

     5    0.229    1.282    3.338 ^ u_regfile.g_entry[12].select2_q$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     7    0.235    1.088    4.426 ^ u_regfile/place15706/X (sg13g2_buf_2)
   ...
     6    0.074    0.627    9.793 ^ u_regfile/place15699/X (sg13g2_buf_1)
     1    0.004    0.175   10.132 ^ u_regfile._15641_/Y (sg13g2_a22oi_1)
                           -0.604   slack (VIOLATED)

with seven buffers between the select and the entry. The W2 path has 0.029
ns left because each windowed bit is inverted once (``inv_2``, 9 loads) and
buffered twice to reach all 32 entries.

2.3 Open
--------

The write select path misses by 0.604 ns and is the worst path of the block.
The work tree gives each group of nine bits of an entry its own copy of the
selects, and a placement step for the register file is being added. Neither
was built in route-7, so the bounding box and both slacks must be taken
again from the next run. The read select path (+0.571 ns) has the same
structure and is the next to watch.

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

3.2 Figures
-----------

The FFT no-stall simulation (``tb/nostall/run.sh``) ran 48 dwells of the
workload case on the RTL and on route-7's synthesized and final netlists.
Its figures are listed below.

.. table:: No-stall simulation, run route-7

   ==============================================  ========  ===========  ========  ==========
   Figure                                          RTL       Synthesized  Final     Required
   ==============================================  ========  ===========  ========  ==========
   Butterfly issue cycles                          12,288    12,288       12,288    12,288
   Wait cycles between stages                      0         0            0         0
   Read to write-back, butterfly (cycles)          6         6            6         at most 6
   Read to write-back, sample load (cycles)        3         3            3         3
   Records checked against the model               48 of 48  48 of 48     48 of 48  all
   Simulation time                                 20 s      169 s        231 s
   ==============================================  ========  ===========  ========  ==========

With the damaged sequencer of ``tests/cases/nostall`` the same run counted
862 wait cycles and ended in ``NOSTALL FAIL``.

The slack of each stage of the FFT pipeline is listed below.

.. table:: FFT pipeline slack, run route-7

   ==============================================  ===========  ==============================================
   Stage                                           Slack (ns)   Worst endpoint
   ==============================================  ===========  ==============================================
   Sequencer to read address registers             +1.765       ``u_regfile.read2_select_q[21]``
   Read select to operand register                 +0.571       ``u_regfile.read0_data[26]``
   Operand to product tree (``split_q``)           +0.572       ``u_butterfly.split_q[0][143]``
   Twiddle code to product tree (``split_q``)      -0.192       ``u_butterfly.split_q[0][187]``, 8 failing
   Carry-save rows                                 +3.908       ``u_butterfly.product_carry_q``
   Result registers                                +0.787       ``u_butterfly.result_top_q``
   Results to entries (W0, W1)                     +1.832       ``u_regfile.g_entry[14].value[14]``
   Window to entries (W2)                          +0.029       ``u_regfile.g_entry[17].value[14]``
   ==============================================  ===========  ==============================================

The butterfly occupies 36, 843 to 775, 1153 um (middle 90%) north-west of
the register file. Its failing stage starts at a Booth digit register
(``cosine_code_q[6]``), whose ``nor2_1`` decode drives 214 fF with a 2.70 ns
slew, and the two buffers after it are sign-off's worst slew pins
(``u_butterfly/place14029/A`` and ``place14030/A``, 2.706 ns against 2.507).

3.3 Open
--------

Eight ``split_q`` endpoints miss by up to 0.192 ns, and 16 slew pins are
over their limit on the same nets. The latencies themselves are met and
proved by simulation on both netlists. The fix is to size or duplicate the
Booth decode, since the stage cannot be split without a new schedule.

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
- draws halos on the sides without pins past the macro corners (route-7),
- places cells at half density in a band 30 um below pair A's pin edge,
  where route-1 and route-3 overflowed,
- reserves global routing capacity by layer (Metal2 0.55, Metal3 0.4,
  Metal4 and Metal5 0.1),
- taps each SRAM clock early from the tree (0.25 to 0.48 ns lead at the slow
  corner by the flow's tree step), for the hold of the SRAM inputs.

The keep-out holds a hard placement blockage, obstructions on every metal
layer and no rows (Section 9.3). The record output lies at the east edge
below it.

4.2 Figures
-----------

The SRAM paths of route-7 are listed below. Hold is at the slow corner, and
the distance is the farthest read data register from the macro's outline.

.. table:: SRAM paths, run route-7

   =================================  ===========  ===========  ===========  ==============
   SRAM                               Read (ns)    Input setup  Input hold   Read registers
   =================================  ===========  ===========  ===========  ==============
   ``u_input_buffer.u_input_sram``    +1.240       +3.968       +0.111       5.2 um
   ``u_tile_buffer.u_tile_sram_a0``   +2.301       +3.255       +0.511       44.3 um
   ``u_tile_buffer.u_tile_sram_a1``   +2.294       +4.361       +0.304       40.0 um
   ``u_tile_buffer.u_tile_sram_b0``   +2.447       +4.313       +0.799       9.7 um
   ``u_tile_buffer.u_tile_sram_b1``   +2.534       +3.799       +0.856       9.7 um
   =================================  ===========  ===========  ===========  ==============

The tile traffic reached +4.077 ns from the power stage into the SRAM
inputs and +0.062 ns from the tile read registers into the detector's flag
register. Hold was met at every corner, worst +0.027 ns at the fast corner
on a window to butterfly scan path, not at an SRAM. The record outputs had
+2.167 ns to the port budget and +2.840 ns inside ``u_record_out``.

Global routing ended with no overflow after three extra iterations. Its
final report is listed below.

.. table:: Global routing, run route-7

   ========  ==============  ==============  =========  ========
   Layer     Resources       Demand          Usage      Overflow
   ========  ==============  ==============  =========  ========
   Metal2    178,844         89,151          49.85%     0
   Metal3    337,151         169,620         50.31%     0
   Metal4    388,527         79,944          20.58%     0
   Metal5    435,200         101,589         23.34%     0
   ========  ==============  ==============  =========  ========

The capacity reserved by layer, the macros and the blockages cut the
Metal2 resources by 60.8% and Metal3 by 42.4%. Detailed routing ended with no violation, and sign-off found no DRC
marker and no antenna violation. The layout check found no cell, macro,
wire or pin in the keep-out.

4.3 Open
--------

Congestion was read only as the per-layer totals of global routing. Global
routing wrote no congestion report file for route-7, as it ended without
overflow, so the channels and the band below pair A were not measured on
their own. Pair A's read registers lie up to 44 um from their macro,
against 10 um for pair B, and the cause was not examined. The SRAM figures
rest on the kit's slow-corner Liberty models.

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
two SRAM reads per cycle exist only at ``LANES = 2``.

5.2 Figures
-----------

The detector paths of route-7 are listed below.

.. table:: Detector paths, run route-7

   ==============================================  ===========  ==============================================
   Path                                            Slack (ns)   Worst endpoint
   ==============================================  ===========  ==============================================
   Tile read register to sorted registers          +0.473       ``u_detector.g_lane[0].sorted[1][9]``
   Sorted to sorted registers                      +2.498       ``u_detector.g_lane[0].sorted[2][8]``
   Threshold multiply                              +1.241       ``u_detector.g_lane[0].product[26]``
   Tile read register to flag register             +0.062       ``u_detector.flags[115]``
   All 454 detector endpoints                      +0.062       none failing
   ==============================================  ===========  ==============================================

The detector lies between the tile pairs, at 838, 246 to 1630, 809 um
(middle 90%) with its centre at 1342, 620 um.

5.3 Open
--------

Only the one-lane network was placed and routed. The two-lane detector,
which doubles the comparators and reads both SRAMs of a pair every cycle,
was synthesized once in the trial (``runs/trial_synthesis.rst``) and never
timed. The flag compare keeps 0.062 ns at one lane. The chained tile scan
in the work tree changes the detector's control, not these paths, and its
figures will come from the next run.

6 Planned size
==============

The plan estimated about 31,000 placed cells, including 3,000 for the clock
tree and repair. The table below is the output of ``flow/size_by_unit.py``
on route-7. Synthesis counts every cell of the netlist of ``make synth``
with units kept as modules, buffers included, which the floorplan removes.
The routed count includes the tie and repair cells that carry the unit's
name. Clock tree, antenna diodes, taps and fill are counted apart, and the
kit has no tap cells. Areas are Liberty areas at synthesis and cell
outlines after routing.

..
   Generated by python3 flow/size_by_unit.py build/flow4/results/ihp-sg13g2/rfix/base --run route-7

.. table:: Cells by unit, run route-7

   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========
   Unit                 Plan    Synthesis  Buffers  Area (um2)  Routed  Ties   Repair  Area (um2)
   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========
   ``u_input_buffer``   900     1,290      83       23,880      1,721   353    163     31,213
   ``u_window``         1,600   3,693      221      42,472      3,812   162    180     43,789
   ``u_regfile``        5,200   13,624     1,419    203,445     15,426  1,324  1,898   215,863
   ``u_butterfly``      5,500   9,448      679      122,775     10,080  858    455     136,971
   ``u_fft_sequencer``  700     303        13       4,781       333     31     13      5,790
   ``u_power``          1,800   3,909      141      44,462      4,065   189    109     46,928
   ``u_tile_buffer``    600     710        46       12,215      1,490   580    248     20,007
   ``u_detector``       3,800   4,597      303      57,198      5,043   385    365     66,236
   ``u_cluster``        2,300   1,464      19       12,500      1,465   0      20      12,496
   ``u_accumulator``    4,300   8,319      636      96,705      8,716   600    435     106,750
   ``u_record_out``     800     1,947      116      33,737      2,438   389    222     41,045
   ``u_config_ring``    500     416        20       8,392       469     31     43      10,371
   top-level logic              29         1        445         718     2      689     5,766
   clock tree           3,000                                   1,691                  62,121
   antenna diodes                                               151                    822
   tap cells                                                    0                      0
   total, fill aside    31,000  49,749     3,697    663,006     57,618  4,904  4,840   806,169
   fill                                                         94,770                 915,060
   SRAM macros          5       5                   277,674     5                      277,674
   ===================  ======  =========  =======  ==========  ======  =====  ======  ==========

The totals agree with sign-off's figures for route-7 (49,749 synthesized
cells, 57,618 placed cells and 806,169 um2 of cells). The estimate was low
in four places:

- The register file came out at 2.6 times its estimate. Its 1,452 flops
  alone exceed a quarter of the 5,200 cells, and the three 32-way read
  selects of 36 bits and the write priority take 10,598 AND-OR gates.
- The datapath units with wide registers grew by a factor of 1.7 to 2.4:
  the butterfly (324 ``split_q`` bits and the carry-save rows), the window,
  the power stage, the accumulator and the record output.
- The plan's 3,000 cells for the tree and repair had to cover 1,691 clock
  tree cells, 4,840 repair buffers and 4,904 tie cells. The flow gives every
  tied pin its own tie cell, and 4,332 of them hold the reset input of a
  scan flop whose register has no reset. The plan had no ties at all.
- The detector estimate was made for two lanes and was still low at one.

The cluster logic, the sequencer and the configuration ring came out below
their estimates.

The corrected planned size is therefore about 58,000 placed cells (fill
aside) at ``LANES = 1``, with 806,000 um2 of cells and 277,674 um2 of
SRAMs. This is route-7's 57,618 and the copied write selects of the work
tree (192 flops and their ties). Nothing was added to or removed from the
design to meet a size. The frozen outline was sized from route-4's routed
area and holds this design at 52.9% of the core less the keep-out. The next
run's table replaces this one.

7 Not run
=========

The following was not run for this report:

- timing of the risks at the typical and fast corners and in the shift
  mode, for which only sign-off's worst figures are quoted,
- a congestion map of global routing around the SRAMs,
- any placement or timing of ``LANES = 2``,
- the work tree's RTL, which has not been synthesized or placed.

The latch case of Section 2.2 was run on a copy of the database in a build
folder and is not kept in ``tests/cases``.
