..
   ----------------------------------------------------------------------------
   mutants.rst
   Mutation survivors of the top-level testbench
   ----------------------------------------------------------------------------

=============================================
Mutation survivors of the top-level testbench
=============================================

1 Runs
======

The sign-off mutants check runs the twelve runs of the top-level testbench
on the RTL, with the default draw and with the second draw. Runs A to D
used two threads and runs E and F three.

.. code-block:: sh

   signoff run signoff/rfix.toml -j 3 --only lock,design,bench,mutants --out build/signoff/mut-d
   signoff run signoff/rfix.toml -j 3 --only lock,design,bench,mutants --seed 2 --out build/signoff/mut-e

Runs A and B used the RTL at 392 cycles a record and the testbench before
the directed reset phase of Section 3. Runs C and D used the RTL with the
overlapped detector fill (384 cycles a record), packed butterfly registers
and copied register file write selects, together with the directed phase.
Runs E and F used the same RTL with the idle gap phase and the scan flush of
Section 4 added to the testbench. The figures are given in the table below.

.. table:: Mutant figures

   ===  =======  ==========  ==================  ==================  ==========  ============================  ======
   Run  Draw     RTL         All modules         Control logic       Replaced    Survivors                     Time
   ===  =======  ==========  ==================  ==================  ==========  ============================  ======
   A    default  392 cycles  26 of 30 (86.7 %)   18 of 20 (90.0 %)   2 proved    3, 12, 17, 21, 104, 109       298 s
   B    seed 2   392 cycles  30 of 30 (100 %)    19 of 20 (95.0 %)   1 proved    96                            219 s
   C    default  384 cycles  25 of 30 (83.3 %)   18 of 20 (90.0 %)   2 proved    3, 12, 17, 21, 28, 103, 109   340 s
   D    seed 2   384 cycles  30 of 30 (100 %)    19 of 20 (95.0 %)   1 by rule   96                            224 s
   E    default  384 cycles  26 of 30 (86.7 %)   19 of 20 (95.0 %)   2 proved    3, 12, 21, 28, 109            275 s
   F    seed 2   384 cycles  30 of 30 (100 %)    19 of 20 (95.0 %)   1 by rule   96                            187 s
   ===  =======  ==========  ==================  ==================  ==========  ============================  ======

The time is that of the mutants check alone. The bench check before it took
30 s to 70 s for the twelve runs, and every bench run passed in all six
runs. The bars are 26 of 30 over all modules and 14 of 20 in control logic.
Run C missed the first bar by one mutant. The change of RTL moved five
mutants out of the default draw and five into it, and one of the new ones is
survivor 28 (``next_pair_full``, a register that the overlapped fill added).
Run E meets both bars, since the scan flush catches survivor 17 and the idle
gap phase catches survivor 103. The check reported run C and run E as
follows.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 340 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 28 (all): rtl/rfix_tile_buffer.sv:87: u_tile_buffer.next_pair_full is never reset

   PASS  mutants      2 of 2 items passed, 275 s

Mutant 12 of the second draw (bit 5 of the input SRAM's read register
inverted on its hold path) was set aside by rule in runs D and F. An earlier
run of the second draw with the same RTL and the same checks proved it
equivalent, and gave the figures of run F otherwise.

2 Survivors
===========

Each survivor was traced through the RTL and the kit's behavioural SRAM
model to find an input sequence that shows it at the block's ports, in any
cycle. The table gives the verdicts, and the sections below give the
reasons. The numbers are those of runs A to F.

.. table:: Survivors

   ===========  ===================================================  =====================  ======================================
   No.          Mutant                                               Verdict                Covered by
   ===========  ===================================================  =====================  ======================================
   3            ``term_valid`` of the accumulator loses its reset    not visible            directed reset phase, not caught
   12           register file entry 7 on the inverted ``clk``        not visible at ports   register file testbench
   17           ``scan_in[0]`` stuck at 0 in the ``scan_out``        caught in run E        scan flush of ``test=reset_both``
                placeholder
   21           tile SRAM A1 also read while pair B is in use        not visible            none
   28           ``next_pair_full`` of the tile buffer loses its      not visible            none
                reset
   104 and 103  the idle window counter starts at slot 16, not 0     caught in run E        idle gap phase of ``test=reset_core``
   109          register file ``write_q`` of entry 25 loses its      not visible            none
                reset
   96 (B)       the detector's idle ``tile_read`` reads SRAM 0       not visible            none
   ===========  ===================================================  =====================  ======================================

Two survivors of the earlier draws are now replaced by the check.
``read_pending`` of tile SRAM B1 stuck at 1 (94 in runs A and C) was proved
equivalent. Bit 5 of the input SRAM's read register inverted on its hold
path (12 of the second draw) was proved equivalent in run B and set aside by
rule, without a proof, in run D. The window multiplies that register's word
only in the cycle after it loads, before any hold cycle.

2.1 Accumulator term valid without reset
----------------------------------------

``active`` is held at 0 during the core reset, so the next value of
``term_valid`` is 0. A stale 1 also holds the accumulator's clock gate open,
so the flag clears at the first ``clk`` edge of the reset. The internal reset
lasts at least two edges after ``rst_n`` rises, so this holds for every
reset length. The one term it may add goes into the lag sum, which has no
reset in either design and is cleared by bin 0 of frame 0 of the next tile
before that tile adds any term. Scaling waits for ``tile_done``, which is
reset. No output differs, and the directed phase of Section 3 confirms it.

2.2 Register file entry written on the falling edge
---------------------------------------------------

With its clock gate on the inverted clock, entry 7 takes the same enable and
data half a cycle early. Only a read of entry 7 in the cycle of its write
sees the difference, where the specification requires the old datum. The
schedule never reads an entry in the cycle in which it is written, which the
no-stall simulation of ``tb/nostall`` measures on the RTL and on both
netlists (least write-back to next read 1 cycle, no read before its
write-back). The register file testbench ends with a write-edge phase that
catches the mutant, and the results with the mutation applied by hand to a
scratch copy of the register file are listed below. They were taken before
the write selects were copied and were not repeated for this record.

.. table:: Register file testbench against entry 7 on the inverted clock

   ======================  =============  ============  ============  =======
   Testbench               Register file  Edge errors   All errors    Verdict
   ======================  =============  ============  ============  =======
   complete                as written     0 of 576      0             PASS
   complete                mutated        9 of 576      926           FAIL
   write-edge phase alone  mutated        9 of 576      9             FAIL
   ======================  =============  ============  ============  =======

The sign-off check runs only benches of the top level, so this mutant stays
a survivor there.

2.3 Scan output placeholder
---------------------------

The mutant shows only with ``scan_mode`` high. The specification places the
scan chains after synthesis and lets each chain's tail take the place of
``scan_in`` at the gate that drives ``scan_out`` (specification, Sections 8.3
and 9.9). In the shift mode every ``scan_out[n]`` therefore repeats
``scan_in[n]`` after the length of chain ``n``. The length is zero in the RTL
and in the synthesized netlist, and 667 or 668 flops (68 in chain 7) in the
final netlist of route-7. The scan flush of Section 4 accepts any length up
to its bound, so that it holds on every view. Run E catches the mutant at
the first check of chain 0.

2.4 Tile SRAM A1 read with pair B
---------------------------------

The mutant reads SRAM A1 whenever the detector reads the odd bins of pair B.
A write to A1 in the same cycle keeps its address, since the wrapper's
address select prefers the write, and the kit's model writes the array as
before. A1's read register takes the extra word, but ``tile_data1`` follows
SRAM B1 until two cycles after the detector turns to pair A, and every word
of pair A that the detector uses comes from a read issued after that turn.
This holds for every input, so no directed test was written.

2.5 Tile buffer next pair full without reset
--------------------------------------------

The detector uses ``next_pair_full`` only in the last cycle of its
accumulation pass, to chain the next tile without a gap. The register is
rewritten at every ``clk`` edge after the internal reset releases, from pair
states that the reset sets to free, and the detector cannot reach the end of
an accumulation pass within hundreds of cycles of that edge.

A stale value would need a reset that no ``clk`` edge sees. The
specification's minimum for ``rst_n`` is 4 ``clk`` cycles and 3 ``ring_clk``
cycles, and the bench's shortest core reset spans three ``ring_clk``
edges and 13 ``clk`` edges, so it applies no such pulse. Such a pulse between two
edges would still not leave the register stale, because it clears both
flops of ``rfix_reset_sync`` at once and the internal reset then releases
only at the second edge after ``rst_n`` rises. With ``scan_mode`` high the
synchronizer is bypassed, but the detector is idle after the reset and the
register is rewritten long before its next use. No output differs.

2.6 Idle window counter
-----------------------

The mutant makes an idle sequencer run empty slots 16 to 31 and test for a
start only at slot 0, once in 17 cycles. Since a window also starts only on
the read-slot phase, the first window after an idle time is delayed by up
to 33 cycles, depending on when the frame arrives. Frames in flight are not
affected, and the FFT produces a tile in 256 cycles against the detector's
384, so the delay never reaches the record rate.

The specification fixes the start, however. A window starts when the input
buffer holds the 16 samples of the next frame, on the read-slot phase
(specification, Section 5.3), and the detector, accumulator and output each
start as soon as their input is ready. A lone dwell into an idle block must
then give its record at one distance after its last sample, within the one
cycle of the read-slot phase, whatever the idle time before it. The idle gap
phase of Section 4 checks this, and run E catches the mutant there, with
records 571 to 603 cycles after the last sample.

2.7 Register file write select without reset
--------------------------------------------

The select of entry 25 is rewritten at the first edge after reset, before
any read of the entry.

2.8 Detector idle read
----------------------

In the cycles without an issue, the mutant reads SRAM 0 of the detector's
pair. The extra read changes that SRAM's read register one cycle after the
cycle in which the detector uses the word before it, and every word that
the detector uses comes from its own read. A write to the same SRAM in that
cycle keeps its address. No output differs.

3 Directed reset phase
======================

The run ``test=reset_core`` ends with a phase aimed at survivor 3. The
sink is always ready and the source has no gaps, so that a lone dwell gives
its record at a fixed distance after its last sample, which the phase
measures first. Each of 16 rounds then sends one dwell and asserts ``rst_n``
for 4 cycles at 8 to 383 cycles before its record is due, in steps of 25, so
that the reset falls in the scaling and in the accumulation and flag passes.
A second dwell is offered during the reset synchronizer's release and its
record must match the model.

.. code-block:: text

   lone dwell: record 570 cycles after its last sample
   66 core resets, 0 ring resets, 100 updates, 0 refused, 61 records with new_config
   263 records checked, 0 errors, 1293.7 us simulated
   BENCH PASS

Survivor 3 still survives runs C and E, as Section 2.1 expects. The phase needed no
new input, since it uses the dwells of the ``config`` case.

4 Idle gap phase and scan flush
===============================

The run ``test=reset_core`` ends with an idle gap phase after the directed
reset phase. With the source gapless and the sink always ready, it sends 40
lone dwells and waits 0 to 39 cycles after each record before the next, so
the sequencer's idle state is met at every phase. The distance from the
handshake of each dwell's last sample to that of its record must vary by at
most one cycle. The directed phase of Section 3 counts its distance in the
bench's own wait loop, one cycle short of the handshake times, hence its 570
against the 571 below.

The run ``test=reset_both`` starts with a scan flush from the random start
state. ``scan_mode`` and ``scan_en`` are high and both resets are held high,
``clk`` runs at the 50 ns shift period, and chain 7 is shifted by
``ring_clk``. Random bits are driven on every ``scan_in`` for 1088 ``clk``
cycles and 192 ``ring_clk`` cycles. Over the last 64 bits, each
``scan_out`` must repeat its ``scan_in`` at one fixed delay of at most 1024
shift cycles, or 128 for chain 7. Both resets are then asserted,
``scan_mode`` falls and the run goes on as before. The two runs printed the lines below on the
RTL.

.. code-block:: text

   idle gaps of 0 to 39 cycles: record 571 to 571 cycles after the last sample
   66 core resets, 0 ring resets, 100 updates, 0 refused, 61 records with new_config
   303 records checked, 0 errors, 1575.7 us simulated
   BENCH PASS

   scan chain 0: scan_out follows scan_in with a 1-cycle delay
   scan chain 7: scan_out follows scan_in with a 1-cycle delay
   48 core resets, 48 ring resets, 99 updates, 0 refused, 49 records with new_config
   325 records checked, 0 errors, 1410.4 us simulated
   BENCH PASS

The RTL shows a delay of one cycle because ``scan_out`` is sampled before
the new bit is driven. The two mutants, as run by the check in run E,
failed as follows.

.. code-block:: text

   ERROR 1579181944 ns: a lone dwell's record came 571 to 603 cycles after its last sample, by the idle time before it
   BENCH FAIL

   ERROR 54475740 ns: scan_out[0] does not follow scan_in[0] within 1024 shift cycles
   BENCH FAIL

Both checks were also run on the synthesized and the final netlist of
route-7, from three random starts and from all ones, by the sign-off
gate-level check (``signoff run signoff/rfix.toml -j 3 --only gatesim -D
build=build/flow4``). Route-7 was built from the RTL at 392 cycles a record.
Both runs passed on both netlists from every start, and the final netlist
gave the chain lengths of its scan insertion.

.. code-block:: text

   scan chain 0: scan_out follows scan_in with a 667-cycle delay
   scan chain 1: scan_out follows scan_in with a 668-cycle delay
   scan chain 7: scan_out follows scan_in with a 68-cycle delay
   idle gaps of 0 to 39 cycles: record 573 to 573 cycles after the last sample

The same gate-level run failed only ``test=workload`` on both netlists, at
392.00 cycles a record against the 384 of the specification, which is the
rate of the RTL that route-7 was built from. The new checks have not been
run on a netlist of the present RTL.

5 Open points
=============

The default draw now passes both bars (run E), with four survivors over all
modules and one in control logic, for none of which an input sequence shows
it at the ports. Survivor 12 is caught by the register file testbench,
which the sign-off check does not run. The second draw (run F) passes both
bars.

6 Level rfix16
==============

6.1 Run
-------

The level ``rfix16`` runs the same twelve runs of the top-level testbench on
the same RTL at two lanes (``RFIX_LANES`` 2 from its design JSON), with the
default draw.

.. code-block:: sh

   signoff run signoff/rfix16.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/rfix16_function

Every bench run passed, at 256 cycles a record, and the check reported the
following.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 146 s
           note: survivor 3 (all): rtl/rfix_accumulator.sv:299: u_accumulator.g_part[0].term_valid is never reset
           note: survivor 12 (all): rtl/rfix_clock_gate.sv:13: u_regfile.g_entry[0].u_gate.clk inverted at pin CLK of u_regfile.g_entry[7].u_gate.u_cell
           note: survivor 20 (all): rtl/rfix_tile_buffer.sv:122: 'detect_pair == PAIR_A' stuck at 1, in the logic of u_tile_buffer.sram_read
           note: survivor 28 (all): rtl/rfix_tile_buffer.sv:87: u_tile_buffer.next_pair_full is never reset
           note: survivor 94 (control): rtl/rfix_sram_256x32.sv:40: u_tile_buffer.u_tile_sram_b1.read_pending stuck at 1
           note: survivor 110 (control): rtl/rfix_regfile.sv:58: u_regfile.g_entry[25].write_q is never reset

The figures of ``mutants/mutants.csv`` are given in the table below.

.. table:: Mutant figures of rfix16

   =======  ==================  ==================  ==========  ============================  ======
   Draw     All modules         Control logic       Replaced    Survivors                     Time
   =======  ==================  ==================  ==========  ============================  ======
   default  26 of 30 (86.7 %)   18 of 20 (90.0 %)   2 proved    3, 12, 20, 28, 94, 110        146 s
   =======  ==================  ==================  ==========  ============================  ======

The two proved equivalent are 95 and 107, in the lag digit and lane
registers of the accumulator.

6.2 Survivors
-------------

Five of the six survivors are mutants of the same RTL as survivors of
``rfix``, under other numbers, and none is visible at the block's ports at
two lanes either. The table gives the verdicts, with the section of the
``rfix`` reason that applies.

.. table:: Survivors of rfix16

   ===  ===================================================  ==========  =====================  ==========================
   No.  Mutant                                               rfix        Verdict                Covered by
   ===  ===================================================  ==========  =====================  ==========================
   3    ``term_valid`` of the accumulator loses its reset    3, 2.1      not visible            directed reset phase, not
                                                                                                caught
   12   register file entry 7 on the inverted ``clk``        12, 2.2     not visible at ports   register file testbench
   20   tile SRAM A1 also read while pair B is in use        21, 2.4     not visible            none
   28   ``next_pair_full`` of the tile buffer loses its      28, 2.5     not visible            none
        reset
   94   ``read_pending`` of tile SRAM B1 stuck at 1          94, proved  not visible            none
   110  register file ``write_q`` of entry 25 loses its      109, 2.7    not visible            none
        reset
   ===  ===================================================  ==========  =====================  ==========================

Survivors 3, 12 and 110 lie in the accumulator's lag terms and in the
register file, where ``LANES`` changes nothing that their reasons rest on.
At two lanes the lag terms of a pair run over both lanes' differences, but
``active`` is still held at 0 during the reset and the lag sum is still
cleared by the first cell of the next tile. The FFT engine does not depend
on ``LANES``, so the no-stall simulation on the two-lane RTL again reads no
entry in the cycle of its write (least write-back to next read 1 cycle).
The register file testbench does not depend on ``LANES`` either, and its
write-edge phase catches survivor 12 as in Section 2.2. It was not run
again for this record.

Survivor 28 is unchanged by the shorter tile. The detector uses
``next_pair_full`` only in the last cycle of its accumulation pass, 192
cycles after a tile start at two lanes, and the register is rewritten at
every ``clk`` edge once the reset releases.

6.3 Tile SRAM A1 read with pair B
---------------------------------

At two lanes the detector reads both SRAMs of its pair in every cycle of a
pass, so survivor 20 reads A1 in every such cycle while pair B is in use,
and pair A is filled by the power stage meanwhile. When a write to A1 falls
in the same cycle, the wrapper's address select keeps the write address,
and the kit's model writes the array as before and passes the written word
to its output (write-through, since ``A_REN`` is high with ``A_WEN``). A1's
read register takes the extra words, but ``tile_data1`` follows SRAM B1
until two cycles after the detector turns to pair A. The detector uses a
word only two cycles after its own read of it, so every word of pair A that
it uses comes from a read issued after that turn. No output differs.

6.4 Tile SRAM B1 read register
------------------------------

With ``read_pending`` stuck at 1, the read register of SRAM B1 loads the
macro's output at every edge, not only at the edge after a read. The kit's
model changes its output only at a read, or at a write with ``A_REN`` high,
which the unmutated tile buffer never raises together, since a pair is
written and read in different tiles. The register therefore holds the word
of the last read from the edge after that read, as before, and differs only
before the first read after power-up, when the detector uses none of it.
The check proved this mutant equivalent at one lane (94 in runs A and C of
``rfix``). At two lanes its proof did not end within the check's time, so it
stays a survivor.

6.5 Open points
---------------

The default draw passes both bars at two lanes. No survivor is visible at
the ports, so no test was added, and survivor 12 is caught only by the
register file testbench, which the sign-off check does not run. The second
draw (``--seed 2``) has not been run at two lanes.
