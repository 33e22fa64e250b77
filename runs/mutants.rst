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

The sign-off mutants check was run on the RTL and the twelve runs of the
top-level testbench, once with its default draw and once with the second
draw, each at four threads.

.. code-block:: sh

   signoff run signoff/rfix.toml -j 4 --only lock,design,bench,mutants
   signoff run signoff/rfix.toml -j 4 --only lock,design,bench,mutants --seed 2

Every run passed lock, design and bench, and the twelve bench runs took
4.5 s to 4.7 s of simulation together. The mutant figures are given in the
table below. The second draw was run three times on the same RTL. The first
time the check proved its mutant 12 equivalent, and the two later times that
proof did not conclude within its time, so the mutant was counted as a
survivor.

.. table:: Mutant figures

   ========  ==================  ====================  ==========  =========
   Draw      All modules         Control logic         Equivalent  Survivors
   ========  ==================  ====================  ==========  =========
   default   26 of 30 (86.7 %)   19 of 20 (95.0 %)     2           5
   seed 2    29 of 30 (96.7 %)   20 of 20 (100 %)      0           1
   ========  ==================  ====================  ==========  =========

The bars are 85 % of all modules and 70 % of control logic, so both draws
pass.

2 Survivors
===========

Each survivor was traced through the RTL and the kit's behavioural SRAM
model to find an input sequence that shows it at the block's ports. Only one
changes a result, and only inside the register file. The table gives the
verdicts by draw and mutant number, and the sections below give the reasons.

.. table:: Survivors

   =======  ===  ===================================================  =================  ==============================
   Draw     No.  Mutant                                               Verdict            Caught by
   =======  ===  ===================================================  =================  ==============================
   default  3    ``term_valid`` of the accumulator's real part        not visible        none
                 loses its reset
   default  12   register file entry 7 clocked by the inverted        not visible at     register file testbench,
                 ``clk``                                              the ports          write-edge phase
   default  17   ``scan_in[0]`` stuck at 0 in the ``scan_out``        needs              scan shift simulation on the
                 placeholder                                          ``scan_mode`` 1    final netlist, not yet run
   default  20   ``sram_read[1]`` of the tile buffer ignores the      not visible        none
                 detected pair
   default  95   ``read_pending`` of tile SRAM B1 stuck at 1          not visible        none
   seed 2   12   bit 5 of the input SRAM's read register inverted     not visible        none
                 on its hold path
   =======  ===  ===================================================  =================  ==============================

2.1 Accumulator term valid without reset
----------------------------------------

``active`` is held at 0 during the core reset, so the next value of
``term_valid`` is 0. A stale 1 also holds the accumulator's clock gate open,
so the flag clears at the first ``clk`` edge of the reset. The one term it
may add goes into the lag sum, which has no reset in either design and is
cleared by bin 0 of frame 0 of the next tile before that tile adds any term.
Scaling waits for ``tile_done``, which is reset. No output differs.

2.2 Register file entry written on the falling edge
---------------------------------------------------

With its clock gate on the inverted clock, entry 7 takes the same enable and
data half a cycle early. Only a read of entry 7 in the cycle of its write
sees the difference, where the specification requires the old datum. The
schedule never reads an entry in the cycle in which it is written. A replay
of the generated table over 2,000 sequences of 40 windows, with random even
gaps of 0 to 40 cycles, found no such read on any of the 32 entries. The same
replay with the write-back moved one slot later found many, so the replay
itself works. The replay was a one-off script and is not kept in the
repository. The FFT windows therefore never expose the mutant at the
ports.

The register file testbench now ends with a write-edge phase. It drives the
ports 1 ns after the rising edge, as the sequencer's registers do, writes
every entry from each write port in turn, and checks on all three read ports
that the read in the cycle of the write gives the old datum and the next
read the new one. The results with the mutation applied by hand to a scratch
copy of the register file are listed below.

.. table:: Register file testbench against entry 7 on the inverted clock

   ======================  =============  ============  ============  =======
   Testbench               Register file  Edge errors   All errors    Verdict
   ======================  =============  ============  ============  =======
   complete                as written     0 of 576      0             PASS
   complete                mutated        9 of 576      926           FAIL
   write-edge phase alone  mutated        9 of 576      9             FAIL
   ======================  =============  ============  ============  =======

The nine errors are entry 7 under each pair of write port and read port. The
random phase of the same testbench also fails on the mutant, but its inputs
change on the falling edge, where the mutant writes, so that outcome rests on
the simulator's order of events. The sign-off check runs only benches of the
top level, so this mutant stays a survivor there.

2.3 Scan output placeholder
---------------------------

The mutant shows only with ``scan_mode`` high. The functional testbench holds
``scan_mode`` low and checks that ``scan_out`` stays 0 while ``scan_in``
changes at random in every cycle. It cannot check ``scan_out`` against
``scan_in`` with ``scan_mode`` high, because the same testbench runs on the
netlists, where the scan chains drive ``scan_out`` in place of the
placeholder. The scan shift simulation through every chain of the final
netlist covers the connection. It has not been run yet.

2.4 Tile SRAM A1 read with pair B
---------------------------------

The mutant reads SRAM A1 whenever the detector reads the odd bins of pair B.
In the kit's model a read in the cycle of a write writes through, and the
array is written as before, so the tile of the filling pair is unchanged.
A1's read register takes the extra word, but ``tile_data1`` follows SRAM B1
until two cycles after the detector turns to pair A. Every read of pair A
that the detector uses is issued after that turn and overwrites the register
before the detector samples it. The extra reads reach no output.

2.5 Tile SRAM B1 read register always loading
---------------------------------------------

With this mutant, the wrapper's read register loads ``A_DOUT`` in every
cycle instead of in the cycle after a read. In the kit's model ``A_DOUT``
changes only at an edge with ``A_REN`` high, so after the first read the
register holds the same word in every cycle as in the unmutated wrapper.
Before that first read the detector samples nothing from it. No output
differs.

2.6 Input SRAM read register hold path
--------------------------------------

With this mutant, bit 5 of the input SRAM's read register flips at every edge
at which the register would hold. The register loads at the edge after each
read, and the window multiplies its word only in the cycle that follows that
load, before any flip. The products of the other cycles are discarded, so no
output differs. The check proved this mutant equivalent once, as noted in
Section 1.

3 Open points
=============

The survivors that no test can see at the ports stay listed. The default
draw keeps 26 of 30 and 19 of 20, and the second draw 29 of 30 and 20 of 20
for as long as the proof of its mutant 12 does not conclude. The sign-off
check can set aside reads that no output uses, but its analysis did not
conclude on this design, so mutants 20 and 95 of the default draw are
counted as survivors. Mutant 12 of the default draw is caught only by the
register file testbench, which the sign-off check does not run. The
top-level testbench was not changed, since none of the six survivors has an
input sequence that shows it there.

4 Draw at one lane
==================

After ``LANES`` was set to 1 and the register file's write selects were
registered, the default draw was run again by the CI command (``make
mutants``, fourteen threads). It caught 26 of 30 over all modules and 19 of 20
in control logic (2 more proved equivalent), so both bars still pass. Its
survivors are listed below with their verdicts, which were reached by
reading the RTL and were not run as separate tests.

.. table:: Survivors of the draw at one lane

   ===  ===================================================  =====================================================
   No.  Mutant                                               Verdict
   ===  ===================================================  =====================================================
   3    accumulator ``term_valid`` loses its reset           as Section 2.1
   12   register file entry 7 on the inverted ``clk``        as Section 2.2, caught by the register file testbench
   17   ``scan_out`` placeholder bit stuck at 0              as Section 2.3
   21   tile SRAM A also read while pair B is in use         as Section 2.4
   104  the idle window counter starts at slot 16, not 0     not visible: an idle sequencer then runs empty half
                                                             windows and checks its start every 16 cycles, which
                                                             delays a window by up to 16 cycles and changes no
                                                             record; the specification gives no latency to test
   109  register file ``write_q`` of entry 25 loses its      not visible: the select is rewritten at the first
        reset                                                edge after reset, before any read of the entry
   ===  ===================================================  =====================================================
