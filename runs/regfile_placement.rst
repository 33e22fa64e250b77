..
   ----------------------------------------------------------------------------
   regfile_placement.rst
   Register file placed as an array against the butterfly
   ----------------------------------------------------------------------------

==========================
Register file placement
==========================

1 Cause
=======

In route-7 the register file's flops were left to global placement inside
the fft region, and they spread over a box of 1034 x 571 um at 0.37 of its
area. Sign-off's worst setup path at the slow corner was an entry's write
select, which reached the 36 data multiplexers of its entry through seven
weak buffers on long routed nets:

.. code-block:: text

   5  229.1314  1.4446  1.2817   3.3377 ^ u_regfile.g_entry[12].select2_q$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   7  234.7615  0.7505  1.0884   4.4262 ^ u_regfile/place15706/X (sg13g2_buf_2)
   7  161.3511  1.0220  1.0033   5.4295 ^ u_regfile/place15705/X (sg13g2_buf_1)
   ...
   6   73.7662  0.4699  0.6273   9.7926 ^ u_regfile/place15699/X (sg13g2_buf_1)
                                -0.6043   slack (VIOLATED)

The read gates of the entries, which AND each entry flop with a read
select, were pulled away from their flops as well, so the select and data
nets of every entry crossed the whole box.

2 Placement plan
================

``flow/regfile_place.tcl`` runs before global placement. It finds the
register file's cells by query and places them on the site grid as an array
whose entries are columns and whose bits are rows. The read trees and write
buses of a bit then run along its rows, to the operand registers at the two
ends. The array takes the east end of the fft region, so the butterfly and
the window lie west of it and the drain port (R2) faces the power stage.
The cells of the array are listed below.

.. table:: Cells of the array

   ==========================  ===================================================  ==========================================
   Cells                       Found by                                             Place
   ==========================  ===================================================  ==========================================
   Entry flops                 name ``g_entry[i]...value[b]``, a CLK pin            column ``i + 1``, first row of bit ``b``
   Operand registers (R0, R1)  name ``read<p>_data[b]``, Q loads in the butterfly   west column, rows of bit ``b``
   Drain register (R2)         name ``read<p>_data[b]``, no butterfly load          east column, first row of bit ``b``
   Selects, write enable,      every other register of the unit, and the entry      control band between bits 17 and 18,
   clock gate, read selects    and bits that it reaches within three cells          every other row of column ``i + 1``
   Group copies of a select    as above, bits on one side of the middle             logic row of the nearest free bit
   Read gates                  combinational loads of an entry flop's Q             free rows above the flop, by select
   ==========================  ===================================================  ==========================================

A register whose reached bits lie on both sides of the middle goes to the
control band, and one that reaches only some bits (the per-group select
copies of the changed RTL, ``g_entry[i].g_group[j].select1_q``) goes beside
those bits. This was tried on the route-7 netlist with the selects of two
entries split into four copies of nine bits, and each pair of copies was
placed beside the middle bits of its group (bits 3 and 4, 12 and 13, 21 and
22, 30 and 31). The remaining logic (data
multiplexers, read trees, decode, tie cells) is left to global placement.

The sizes follow from the cells. The column pitch is the width of an entry
flop (``sg13g2_sdfrbpq_1``, 16.80 um or 35 sites), so the 32 entries and
the two operand columns take 34 x 16.80 = 571.20 um. Each bit has four rows
(3.78 um), one of flops and three of logic, and the control band of seven
cells on every other row has 13, so the array is 36 x 4 + 13 = 157 rows or
593.46 um tall. The region's east box spans 408.24 to 1028.16 um, which
leaves 13.2 um above and below the array, and the array runs from x =
463.68 to 1034.88 um. The register file's 192,000 um2 of cells at synthesis
(with scan growth) fill 0.57 of the array's 339,000 um2.

The planned cells are held ``FIRM`` through global placement.
``flow/global_place_post.tcl`` releases them to ``PLACED`` before the scan
chains are stitched, so repair can size them and detailed placement only
legalizes them. The region is still removed before legalization by
``flow/detail_place_pre.tcl``, which is unchanged.

3 Runs
======

Both plan runs continued route-7's floorplan (``2_floorplan.odb`` and
``3_2_place_iop.odb`` of ``build/flow4``) with ORFS on three threads. Run
regfile-1 placed the registers alone, and regfile-2 placed the read gates
as well. Regfile-2 went on through the clock tree and global routing, from
a copy of the committed flow scripts with the three changed ones. The
placement log of regfile-2 reads

.. code-block:: text

   [INFO FLW-0955] Register file plan: 32 x 36 array at (463.68, 423.36) to (1034.88, 1016.82) um,
        1152 entry flops, 108 operand registers, 224 band and 0 local controls, 3456 read gates,
        0 controls left to the placer
   [INFO FLW-0956] Register file cells released after global placement: 4940

In regfile-1 the read gates were left to the placer and ended up a median
51.6 um from their flops (90% within 360 um, the farthest 735 um), so the
read trees began at the selects and the operand registers. Placing them
above their flops brought that to 15.5 um (90% within 24.6 um), against
20.8 um (47.7 um) in route-7, and gained 0.56 ns of read slack and 0.57 ns
of write slack over regfile-1.

4 Figures
=========

The register file report (``flow/regfile_report.tcl`` with
``REGFILE_ESTIMATE=1``) timed each placed database at the slow corner on
placement estimates, with the wire capacitance of ``setRC.tcl`` scaled by
1.12 as in sign-off's slow-corner SPEF. The figures of route-7 and the two
plan runs are compared below. Slack is from ``3_place.odb`` with ideal
clocks unless noted.

.. table:: Register file before and after the plan

   ==============================================  ================  ================  ================
   Figure                                          route-7           regfile-1         regfile-2
   ==============================================  ================  ================  ================
   Register box after detailed placement (um)      1034.4 x 570.8    594.7 x 589.7     593.8 x 589.7
   Register box after the clock tree (um)          1034.4 x 570.8    not run           593.8 x 589.7
   Register file cell area in its box              0.366             0.614             0.614
   All cells in the box, detailed placement        0.565             0.593             0.628
   All cells in the box, after the clock tree      0.623             not run           0.712
   Read slack, R0 and R1 (ns)                      +1.588            +2.577            +3.135
   Write slack, any start (ns)                     -0.410            -0.054            +0.519
   Write slack from the entry selects (ns)         -0.410            +2.519            +2.919
   Drain slack, R2 (ns)                            +2.092            +2.200            +3.718
   Read slack, global routing, tree (ns)           +1.546            not run           +2.973
   Write slack, global routing, tree (ns)          +0.119            not run           +0.514
   Design WNS and TNS, placement x 1.12 (ns)       -0.45, -21.21     -0.05, -0.33      -0.04, -0.22
   Global routing overflow                         0                 not run           0
   Global routing wirelength (um)                  4,130,114         not run           3,760,884
   Flow's worst slack after global routing (ns)    +0.49             not run           +0.56
   ==============================================  ================  ================  ================

The rows at global routing time ``5_1_grt.odb`` on placement estimates with
propagated clocks. At nominal capacitance (scale 1.00) regfile-2 read
+3.430 ns on reads and +1.020 ns on writes at placement, against +2.042 and
+0.202 ns in route-7. The clock tree adds 776 buffers (28,925 um2) inside
the register box, for the 32 gated entry clocks, which raises the local
density to 0.712.

In regfile-2 the worst write path is no longer an entry select but the
window's W2 data, whose rounding output enters the register file through
an ``inv_1`` on 187 fF and two ``buf_1`` that each drive about 175 fF across
the 540 um of its bit rows:

.. code-block:: text

   1  0.096  0.917  0.814  4.786 v u_window._3742_/Y (sg13g2_xnor2_1)
   5  0.187  1.239  1.388  6.173 ^ u_regfile._11059_/Y (sg13g2_inv_1)
   7  0.183  1.158  1.301  7.475 ^ u_regfile/place12714/X (sg13g2_buf_1)
   8  0.170  1.077  1.054  8.528 ^ u_regfile/place12713/X (sg13g2_buf_1)
                                 0.514   slack (MET)

Route-7's estimates read 0.7 ns better than its sign-off on the select
path, so this W2 path may miss at sign-off by a few tenths of a nanosecond
unless repair strengthens its drivers.

5 Register file report on route-7
=================================

The report now times the routed database on sign-off's own slow-corner
SPEF, which carries ``*C_UNIT 1.12 PF``, with the functional constraints
and propagated clocks. It checks the masters of every ``u_regfile`` cell by
name before timing. On route-7 (``build/flow4`` with
``build/signoff/rfix/parasitics/slow_1p08V_125C.spef``) it printed

.. code-block:: text

   REGFILE registers 1152 entry flops, 96 read selects, 72 operand and 36 drain bits
   REGFILE register box 10.08 408.24 1044.48 979.02 um, 1034.4 x 570.8 um
   REGFILE all cell box 10.08 139.86 1576.80 1054.62 um, 1566.7 x 914.8 um
   REGFILE cell area 216362 um2, 0.366 of the register box
   REGFILE cells 2031 buffers and inverters, 1324 tie cells, 1452 flops, 10598 multiplexer and gates, 32 clock gates
   REGFILE masters of all 15437 cells are sg13g2 standard cells, none a latch (sg13g2_dlh*, sg13g2_dll*), macro or memory
   REGFILE parasitics slow_1p08V_125C.spef, *C_UNIT 1.12 PF
   REGFILE read slack 0.571 ns, u_regfile.read0_select_q[12]$_DFF_PN0_/Q to u_regfile.read0_data[26]$_DFF_P_/D
   REGFILE entry to operand slack 4.728 ns, u_regfile.g_entry[0].value[5]$_DFF_P_/Q to u_regfile.read1_data[5]$_DFF_P_/D
   REGFILE write slack -0.604 ns, u_regfile.g_entry[12].select2_q$_DFF_P_/Q to u_regfile.g_entry[12].value[25]$_DFF_P_/D
   REGFILE drain slack 1.424 ns, u_regfile.read2_select_q[21]$_DFF_PN0_/Q to u_regfile.read2_data[7]$_DFF_P_/D
   REGFILE FAIL: negative read or write slack

The write slack is sign-off's -0.604 ns, where the flow's nominal
extraction had passed. A SPEF at any other capacitance scale is refused, so
the flow's own ``6_final.spef`` (``*C_UNIT 1 PF``) now fails the report. The clock gates (``sg13g2_slgcp_1``) are counted
apart, since the specification gives every entry its own. The damaged
cases in ``tests/cases/regfile/`` failed as required: the copy without
operand register names with ``REGFILE FAIL: entry or operand registers not
found``, and the copy with an added ``sg13g2_dlhq_1`` in the unit with
``REGFILE FAIL: 1 cells are neither standard-cell flops nor logic``.

6 Not run
=========

Neither plan run was routed in detail, extracted or signed off, so every
slack after the plan is an estimate. The array was not tried on the
changed RTL with group copies, only on the route-7 netlist with two
entries' selects split by hand in a scratch session. At placement the
flow's setup repair ran without ``SETUP_SLACK_MARGIN``, which the flow
passes from the clock tree on, in route-7 as in these runs.
