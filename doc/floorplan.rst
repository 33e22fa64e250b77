..
   ----------------------------------------------------------------------------
   floorplan.rst
   Floorplan and clocking of rfix
   ----------------------------------------------------------------------------

9 Floorplan and clocking
========================

The block is placed flat in a 3:2 outline at 53% utilization. Five SRAMs
sit flush with the core edges with their pins toward the logic, the
north-east corner is kept free for a neighbouring process monitor, and every
interface has its own edge. The floorplan is generated from the synthesized
netlist by the floorplan generator of the flow, which finds the macros, the
units and the output registers by query and writes the outline, the
macro and pin placement, the keep-out and the placement region.

9.1 Outline
-----------

The trial outline is sized from the first synthesis. Every flop is counted
as its mux-D scan twin, and 3,000 cells of the average synthesized size are
added for the clock tree and timing repair. The buffers that synthesis
inserts are left out, because the floorplan step removes them. Utilization
counts standard cells (fill and decap aside) and macros over the core area
less the part of the keep-out that lies in the core. The figures of the
trial are listed below.

.. table:: Trial outline

   ====================================================  ===============
   Quantity                                              Value
   ====================================================  ===============
   Synthesized cells, buffers aside                      46,147
   Their area                                            592,944 um2
   Flops                                                 4,457
   Scan growth (``sdfrbpq_1`` over ``dfrbpq_1``)         64,694 um2
   Clock tree and repair, 3,000 cells of 12.85 um2       38,547 um2
   SRAMs                                                 277,674 um2
   Planned area                                          973,859 um2
   Free core area                                        1,845,263 um2
   Planned utilization                                   52.8%
   Die                                                   1712.16 x 1141.56 um
   Core margin, x and y                                  10.08 um, 11.34 um
   Core                                                  1692.00 x 1118.88 um
   Keep-out side, a fifth of the die height              228.31 um
   ====================================================  ===============

The height follows from the free core area, since the width is 1.5 times the
height and the keep-out side a fifth of it. The height is then rounded up to
whole rows of 3.78 um and the width to whole sites of 0.48 um. The margins
are whole sites and rows, so the core corners fall on the placement grid,
and they leave room for pins to reach the logic past macros that are flush
with the core edge. The placed trial reached 54.6% before the clock tree,
1.8 points over the plan, so placement repair alone used the allowance, and
58.3% after the tree and its hold repair.

The outline is frozen at RTL freeze from the routed design of run route-4,
which holds the frozen RTL at the trial outline. Its cells, fill aside, and
its macros are taken as the area to place, and the height is found as for
the trial. The generator takes the frozen die size from then on, and sizes
from the synthesized netlist only when asked to.

.. table:: Frozen outline

   ====================================================  ===============
   Quantity                                              Value
   ====================================================  ===============
   Routed cells and macros, fill aside (route-4)         1,086,029 um2
   Free core area needed at 53%                          2,049,111 um2
   Die                                                   1802.88 x 1202.04 um
   Aspect ratio                                          1.4999
   Core margin, x and y                                  10.08 um, 11.34 um
   Core                                                  1782.72 x 1179.36 um
   Keep-out side, a fifth of the die height              240.41 um
   Free core area at the rounded outline                 2,049,708 um2
   Utilization of route-4's cells at the frozen outline  52.98%
   ====================================================  ===============

The height is rounded up to whole rows, so the figure falls just below 53%.
A design placed at the frozen outline reaches about a tenth less before the
tree and its repairs (47.5% at global placement in run route-2, scaled to
this outline), and the floorplan check allows for that on a placed database.

9.2 Macros
----------

The macros follow the data flow from west to east. Each keeps R0 or MX, so
its pins lie on a horizontal edge facing the logic, and each is flush with
the core edge. Channels between macros, and between pair A and the keep-out,
are 40.32 um, the smallest whole number of sites above 40 um. The
placements of the trial are listed below.

.. table:: SRAM placement

   ====================================  ===========  =======  ====================  ====================================
   Instance                              Edge         Orient   Lower left (um)       Reason
   ====================================  ===========  =======  ====================  ====================================
   ``u_input_buffer.u_input_sram``       west         MX       10.08, 173.88         input buffer above, south strip below
   ``u_tile_buffer.u_tile_sram_a0``      north        R0       569.76, 1011.44       pair A, pins south
   ``u_tile_buffer.u_tile_sram_a1``      north        R0       1026.72, 1011.44      ends 40.32 um west of the keep-out
   ``u_tile_buffer.u_tile_sram_b0``      south        MX       828.48, 11.34         pair B, pins north
   ``u_tile_buffer.u_tile_sram_b1``      south        MX       1285.44, 11.34        ends at the south-east corner
   ====================================  ===========  =======  ====================  ====================================

The input SRAM stands on a south strip as tall as pair B and its channel, so
that pair B alone takes the south edge and the rest of that edge is free for
the ring, scan, clock and reset pins. The strip holds the configuration ring.
The three channels beside pair A and pair B carry wires only. Each is a hard
placement blockage without rows, since cells there would sit far from their
logic on rails that reach the grid only at the channel ends.
The SRAMs block Metal1 to Metal4 over their area, so north-south wires pass
only through the channels and over the macros on Metal5.

Each SRAM's 32 read data registers, and the cells that feed them, are moved
after global placement into the first two rows outside the macro's pin edge,
each at the column of its ``A_DOUT`` pin. Detailed placement legalizes them
there.

9.3 Keep-out
------------

The keep-out is a square at the north-east corner of the die. Its west and
south edges are rounded outward to the site and row grid, so it measures
228.48 x 230.58 um, at least a fifth of the die height on each side. It
holds a hard placement blockage, routing obstructions on every metal layer
from Metal1 to TopMetal2, no rows and no pins. The power grid stops at its
edges.

9.4 Placement region
--------------------

The register file, butterfly, sequencer and window share one placement
region west of the die centre, above the input SRAM's pins and their
channel. Its area is the units' cell area with scan growth at a density of
0.50, which leaves room for the placer's pin-density allowance and for
repair buffers. The region fills the west edge up to the north core edge
beside pair A, and runs east below pair A's channel for the rest of its
area, to x = 1117.92 um in the trial. Other cells may also be placed inside
it. The region shapes global placement and is removed before legalization,
because repair and clock tree buffers join no group and the detailed placer
keeps every other cell out of a group's region.

Inside the region the register file has a placement plan of its own
(``flow/regfile_place.tcl``), because left to the placer its flops spread
over a 1031 x 571 um box and one entry's write select reached its 36 data
multiplexers through seven weak buffers (route-7). The plan sets the 32
entries out as columns and the 36 bits as rows, four placement rows to a
bit, in an array of about 571 x 594 um at the east end of the region. The
read gates sit above their entry flops, the operand registers of read ports
0 and 1 in the column that faces the butterfly to the west, and those of
port 2 in the east column toward the power stage. Each control register is
placed by its connections: one that reaches bits on both sides of the middle
goes to a band between bits 17 and 18, and one that reaches only some bits
goes beside them, as the four write select copies of each entry do. The plan
finds every cell by query, holds the placed cells through global placement
and then releases them, so that repair can size them and legalization only
moves them onto sites.

The power stage lies east of the region, the detector and accumulator in
the band between the tile pairs, the cluster logic south of them beside
pair B, and the record output at the east edge below the keep-out. They follow their connections to the pins
and macros and need no region of their own.

9.5 Pins
--------

Each interface lies on one edge, in the range listed below. Pins on the
west and east edges are on Metal3 and pins on the south edge on Metal2. The
pin placer orders them within their range by the placed logic.

.. table:: Pin ranges

   ==================================================  ======  =========================================
   Pins                                                Edge    Range
   ==================================================  ======  =========================================
   ``s_axis_*``                                        west    260 um from the input SRAM's top edge up
   ``m_axis_*``                                        east    from 40 um above pair B to 40 um below the keep-out
   ``scan_*``                                          south   west part of the gap west of pair B
   ``ring_*``                                          south   middle of the gap
   ``clk``, ``rst_n``                                  south   east end of the gap, nearest the die centre
   ==================================================  ======  =========================================

Since release 1.3 the pins stay where the released views have them. After
the pin placer has run, every signal pin is moved back to its position in
the level's frozen pin table (``flow/levels/rfix_pins.tcl`` and
``flow/levels/rfix16_pins.tcl``, written by ``flow/freeze_pins.py`` from
the pin placement of route-12 and rfix16-route-8). The clock gates of
release 1.3 changed the placement, and the pin placer had moved 179 of
``rfix``'s 207 signal pins and 168 of ``rfix16``'s. ``make views-pins-check``
holds the pin table of each level's views to the integration notes.

9.6 Power grid
--------------

The grid uses the layers listed below. Its TopMetal1 stripes are the block's
supply pins. TopMetal2 is left to the top level and is not drawn.

.. table:: Power grid

   ==========  ==========  ==========  ========  ==========================================
   Layer       Direction   Width       Pitch     Connects
   ==========  ==========  ==========  ========  ==========================================
   Metal1      horizontal  0.44 um     row       cell rails, up to TopMetal1
   Metal5      horizontal  2.0 um      37.8 um   SRAM Metal4 pins below, TopMetal1 above
   TopMetal1   vertical    2.2 um      30.24 um  block pins
   ==========  ==========  ==========  ========  ==========================================

The Metal1 rails run parallel to the Metal5 stripes, so they reach the grid
only through the TopMetal1 stripes, which are therefore set close. Each tile
SRAM is crossed by three stripes of each supply on Metal5, and the input SRAM
by five. The static IR drop limit is 3% of the supply on each rail. A
vectorless estimate on the placed trial, at the typical corner with the
TopMetal1 stripes as sources, gave 2.39% on VDD and 0.90% on VSS at 267 mW.
Sign-off measures the drop with the workload's activity.

9.7 Clocks and constraints
--------------------------

The clocks of each mode are listed below. Sign-off reads one constraint file
for each mode, and both read the budgets, derates and crossings that the
modes share.

.. table:: Clocks by mode

   =======  ===================  ===================  =================================
   Mode     ``clk``              ``ring_clk``         Case analysis
   =======  ===================  ===================  =================================
   func     8.333 ns             50 ns                ``scan_mode`` 0, ``scan_en`` 0
   shift    50 ns                50 ns                ``scan_mode`` 1               
   =======  ===================  ===================  =================================

Setup uncertainty is 0.25 ns on ``clk`` and 1.5 ns on ``ring_clk``, hold
uncertainty 0.05 ns on both, and cell and net delays are derated by 5%
early and late. Every input is driven by ``sg13g2_buf_4``, every output
sees 10 fF and the record outputs 20 fF. Port delays count from the mean
clock arrival at the registers, as measured once the tree is built.

.. table:: Port budgets

   ===============================================  ============  ======  ======
   Ports                                            Clock         Budget  Modes
   ===============================================  ============  ======  ======
   ``s_axis_*``                                     ``clk``       3.3 ns  both
   ``m_axis_*``                                     ``clk``       4.6 ns  both
   ``ring_din``, ``ring_shift``, ``ring_update``    ``ring_clk``  22 ns   both
   ``ring_dout``                                    ``ring_clk``  22 ns   both
   ``scan_in[6:0]``, ``scan_out[6:0]``              ``clk``       22 ns   shift
   ``scan_in[7]``, ``scan_out[7]``                  ``ring_clk``  22 ns   shift
   ``scan_en``                                      both          22 ns   shift
   ===============================================  ============  ======  ======

The minimum delay of every budget is 0. The exceptions are listed below, and
each has its reason beside it in the constraint files. No path is cut
entirely.

.. table:: Timing exceptions

   ===============================================  ====================================  ======
   Paths                                            Bound                                 Modes
   ===============================================  ====================================  ======
   ``rst_n`` to its reset synchronizer              one ``clk`` period, no hold check     both
   ``ring_rst_n`` to its reset synchronizer         one ``ring_clk`` period, no hold      both
   ``ring_clk`` to ``clk`` (request, shadow)        one ``clk`` period, no hold check     both
   ``clk`` to ``ring_clk`` (acknowledge, status)    one ``clk`` period, no hold check     both
   ``scan_in`` to the chain heads                   one ``clk`` period, no hold check     func
   ===============================================  ====================================  ======

The crossing bounds ignore clock latency. One ``clk`` period keeps the
shadow and status words settled well before the two-flop synchronizer
passes the request or acknowledge that qualifies them.

In the shift mode ``scan_en`` is timed against both clocks, since it reaches
the chains of both domains. Its paths into the other domain's registers fall
under the crossing bounds.

The implementation flow reads its own constraint file, which is the
functional mode with ``scan_en`` left free. Shift paths and the enable tree
then get hold repair at the functional period. ``scan_en`` is timed against
both clocks with no outside delay, which leaves its tree one ``clk`` period,
less than its shift budget, so it needs no exception. After the clock tree is
built the flow reads its constraints again, so that port delays count from
the tree's mean arrival.

9.8 Clock tree
--------------

The tree is built for the Liberty fanout limit of 8, which binds clock nets
too. Sinks are clustered by eight at most within 100 um, each cluster
driven by an ``sg13g2_buf_4``, and the trunk takes ``sg13g2_buf_16``
repeaters. The clock gates are clustered by two within 100 um,
so that each pair gets its own delay buffers against the register tree.
The tree has no dummy loads. Up to release 1.2 the leaves were
``sg13g2_buf_16`` with dummy loads, and ``rfix`` kept buffers every 100 um
on the trunk. Since release 1.3 both levels build the tree by the method
described for ``rfix16`` in Section 9.10.
Timing is repaired after the tree against the
constraints read again, with setup and hold at the slow and fast corners
together.

The SRAM clock pins are kept out of the tree while it is built, because the
tree builder would balance them with the registers. Each SRAM is then given
its own clock buffer beside its clock pin, fed from the ungated ``clk`` tree
net within 600 um whose arrival comes nearest to the mean arrival at the
registers within 300 um of the pin, less the planned lead of 0.5 ns and an
allowance of 0.15 ns for the new buffer. Only nets with fewer than eight
loads are taken, so the fanout limit holds. The lead pays for the hold
that the SRAM address and data inputs need (0.85 to 0.89 ns at the slow
corner, 0.34 ns at the fast one, by the kit's Liberty) and lengthens the read
path's window, while the SRAM inputs' setup has several nanoseconds to
spare. The lead that each
SRAM reaches is listed in the run records, since the tree's levels are
about 0.1 ns apart.

9.9 Scan
--------

Every flop is replaced by its mux-D scan twin after the floorplan is made
and before the power grid is built. After global placement the chains are
stitched by location: the flops of each clock domain are ordered in
serpentine bands of eight rows from south to north, and the ``clk`` domain
is cut into seven chains of equal length. Chain 7 holds the ``ring_clk``
domain. A synchronizer's first stage is always followed by its own second
stage, so it feeds no other flop and never ends a chain. Each chain's tail
takes the place of ``scan_in`` at the input of the gate that drives
``scan_out``, so ``scan_out`` stays low while ``scan_mode`` is 0.

.. table:: Scan chains of the trial

   =======  ============  =======
   Chain    Domain        Flops
   =======  ============  =======
   0 to 6   ``clk``       626 or 627
   7        ``ring_clk``  68
   =======  ============  =======

9.10 Level rfix16
-----------------

The two-lane level uses the floorplan generator, hooks and constraints of
``rfix`` with the settings of its own level file. The macros, channels,
halos, pin sides and the register file's region follow the rules above on
the level's outline. The settings that differ are described here.

**Outline.** The trial placement ran at the plan's estimate of 1876.80 x
1251.18 um. Its placed cells and macros, 1,123,155 um2, give a 3:2 outline
of 1836.96 x 1224.72 um at 53% of the core less the keep-out, which the
first full pass uses. The outline is frozen from the routed design of that
pass (Section 9.10.1).

**Lane regions.** Lane ``l`` reads SRAM ``l`` of either pair, so its
detector registers (``u_detector.g_lane[l]``) are held in a region over the
x overlap of ``a<l>`` and ``b<l>``, from two rows above pair B's pin edge to
two rows below pair A's. The generator finds both macros by query and
stops if they overlap by less than 40 um. At 1836.96 x 1224.72 um each
overlap is 141.1 um wide. The accumulator's lane registers are left to the
placer, because with them the lane 0 region was counted above the target
density and global placement did not converge.

**Pin band.** The band of reduced density below pair A's pin edge keeps its
rows, and it is removed before legalization, so that pair A's read
registers take the first row at their pins as pair B's do. With the rows
cut under the band, they lay 30 to 55 um from their macro. The SRAMs draw
NWell along their pin edge from 0.225 um outside the macro, and a cell's
NWell reaches 0.39 um past the NWell side of its row. A row whose NWell
side faces a pin edge within 2.415 um is therefore cut beneath the macro,
which keeps the kit's PWell width of 1.8 um between wells of different nets
(NW.b1). At the frozen outline this removes the R0 row directly beneath
pair A, and at ``rfix``'s outline no row.

**Group buffers.** Timing-driven global placement keeps the buffers that
its repair inserts, but they join no group, so the placer pushed many of
them out of the register file's region. A buffer whose pins all meet cells
of one group is moved to the median of those pins after global placement.

**Reset trees.** The synchronized resets of both domains are each
distributed by a balanced tree of at most eight loads a buffer, built after
the first repair of placement and marked ``dont_touch``. Each buffer takes
the smallest of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose loads see at
most 0.5 ns at the slow corner. The ``rst_n`` tree holds 357 sinks at a
depth of three buffers.

**Data transition.** The constraints hold data pins to 1.0 ns, about an
eighth of the ``clk`` period, against Liberty's 2.5 ns. At the slow corner a
gate slows by up to a third of its input slew (``sg13g2_nand2_1``), so a
pin at 1.0 ns costs about 0.3 ns, under 4% of the period. Clock paths keep
Liberty's limit.

**Clock tree.** The trunk repeater spacing is derived for
``sg13g2_buf_16`` at the slow corner. No layer is reserved for the clock,
so its wire value is that of the flow's estimate, dominated by the via
stacks. The values are listed below.

.. table:: Repeater values at the slow corner

   =============================  ============  ======================================
   Quantity                       Value         Source
   =============================  ============  ======================================
   Output resistance R_drv        0.300 kohm    delay slope at 0.15 ns input slew
   Intrinsic delay t_0            0.154 ns      same tables at zero load
   Input capacitance C_in         15.9 fF       pin ``A``
   Wire resistance r              2.50 ohm/um   clock wire estimate, vias included
   Wire capacitance c             0.160 fF/um   0.143 fF/um scaled by 1.12
   =============================  ============  ======================================

With the intrinsic delay standing for the driver's parasitic load, the
delay per unit length is least at L = sqrt(2 R_drv (C_in + C_par) / (r c)),
about 890 um. A segment that drives a cluster of eight clock pins within
100 um directly then leaves about 350 ps at the pins, against the 150 ps at
which sign-off holds clock pins. The slew reaches 150 ps at about 490 um,
so the spacing is 400 um (117 ps), which leaves 20% for the spread of the
extracted wire resistance. On the trial placement that took the depth from
15 to 21 buffer levels down to 7 to 13 and the mean insertion delay at the
slow corner from 2.73 to 2.00 ns.

The tree stage estimates the clock wire at 0.9 ohm/um and 0.143 fF/um
before the corner scale, fitted to the extracted clock arrivals of run
rfix16-route-5. At the flow's 2.5 ohm/um the tree builder balanced the
register file's gated entries with delay buffers against trunk wire that
then routed about 0.15 ns faster, so the entries ended late, 0.574 ns of
skew at the slow corner in run rfix16-route-6. The repeater spacing above
is kept, since the fitted wire only lengthens the slew-limited segment.

Every tree net that then reaches a register more than 0.32 ns ahead of the
latest register gets one more leaf buffer in front of its registers.
The margin under the skew of Section 9 (about 0.4 ns) is for the routed
tree, which spread 0.03 to 0.07 ns wider than the fitted estimate. Before
that floor is set, a free-running leaf net whose registers all arrive after
the 99th percentile of register arrivals is moved to the free-running tree
net within 300 um that brings it nearest the median arrival, where a timed
trial brings it 0.05 ns nearer the median without falling below the 99th
percentile less the skew target. Registers left alone among gated groups
otherwise hang on the far end of a long level net and set the floor for the
whole tree (power run record, Section 2).

The SRAM taps come after the floor, so that each lead counts from the final
register arrivals. Each lead is counted from the registers within 100 um of
the clock pin, as the clock report counts it, the tap buffer stands beside
the tap net's pin nearest to the SRAM, and the tap is moved in up to three
rounds until the lead is within 0.05 ns of 0.5 ns. With the buffer at the
SRAM the tap net carried a stub of up to 600 um, and route-5's leads came
out at 0.16 to 0.51 ns. On route-6's placement the tree with these changes
routed at 0.362 ns of skew with leads of 0.446 to 0.493 ns at the slow
corner (tree try rfix16-cts-4). At the fast corner the same taps lead by
about 0.2 ns, since the tree's delays scale down with the corner.

9.10.1 Frozen outline
~~~~~~~~~~~~~~~~~~~~~

The outline of ``rfix16`` is frozen from the routed design of run
rfix16-route-5, the first full pass, which ran at the placed trial's
outline. Its cells, fill aside, and its macros are taken as the area to
place, and the height is found as for ``rfix`` (Section 9.1).

.. table:: Frozen outline of rfix16

   ====================================================  ====================
   Quantity                                              Value
   ====================================================  ====================
   Routed cells, fill aside (rfix16-route-5)             65,784, 914,853 um2
   Routed cells and macros                               1,192,527 um2
   Utilization at the first outline, 1836.96 x 1224.72   56.0%
   Die                                                   1888.32 x 1258.74 um
   Die area                                              2,376,904 um2
   Aspect ratio                                          1.5002
   Core margin, x and y                                  10.08 um, 11.34 um
   Keep-out side, a fifth of the die height              251.75 um
   Free core area at the rounded outline                 2,251,059 um2
   Utilization of route-5's cells at the frozen outline  52.98%
   ====================================================  ====================

The frozen die is 9.7% larger in area than ``rfix``'s (2,167,134 um2). The
closure of ``rfix16`` is run at this outline.
