..
   ----------------------------------------------------------------------------
   trial_synthesis.rst
   Trial synthesis cell count and the choice of LANES
   ----------------------------------------------------------------------------

=================================
Trial synthesis and lane count
=================================

1 Runs
======

The full RTL was synthesized by the flow's synthesis step (``make synth``,
Yosys with ``read_slang``, ABC area script, slow corner library) at both
values of ``LANES``. The counts below are the flow's ``synth_stat.txt``
figures. They include the buffers that ABC inserts, which the flow removes
at the floorplan (``REMOVE_ABC_BUFFERS``), about 3,900 cells.

.. table:: Trial synthesis counts

   =======  ============  ==========================  ======================
   LANES    Cells         Area without SRAMs (um2)    Placed cells, estimate
   =======  ============  ==========================  ======================
   2        56,256        708,684                     55,400
   1        52,075        658,704                     51,200
   =======  ============  ==========================  ======================

The placed estimate removes the ABC buffers and adds the plan's 3,000 cells
for the clock tree and repair. Neither value comes near the planned 31,000
placed cells. The largest units at two lanes were the register file
(200,000 um2), the butterfly (120,000 um2), the accumulator (114,000 um2)
and the detector (92,000 um2). The register file alone is 1,356 flops and
three 32-way read selects of 36 bits.

2 Choice
========

``LANES`` is set to 1, since that comes nearest the planned size. The
detector and accumulator then take one bin per cycle, and the top-level
bench's workload run measures 392 cycles per record against the
specification's 256, so the throughput goal fails and stays listed in
``signoff/pending``. Only 13 of the 16 channels fit at that rate.

At one lane the first measurement was 413.49 cycles per record, above the
detector's own 392. The sequencer held a dwell's first frame in the window
that also drained the previous dwell's last bins, so the previous pair was
full only after the detector had released the other one. The sequencer now
takes a dwell's first frame only while its pair is free, and runs empty
windows meanwhile. The interval is 392.00 cycles at one lane and 256.00 at
two (workload run of the top-level bench, both values).
