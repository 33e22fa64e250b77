..
   ----------------------------------------------------------------------------
   specification.rst
   Multangular-RFIX block specification
   ----------------------------------------------------------------------------

==========================================
Multangular-RFIX block specification
==========================================

1 Design
========

The block ``rfix`` removes radio-frequency interference (RFI) from weather
radar dwells and reduces each dwell to one moment record. It serves all 16
beam-polarization channels of a phased-array receiver, 48 MS/s in total, at a
core clock of 120 MHz.

Samples arrive corner-turned over AXI4-Stream, so the 128 pulses of one range
gate's dwell arrive in order. Each group of 16 pulses (a frame) is windowed
and transformed by a 16-point FFT. The power of each Doppler bin is stored, so
that a dwell forms a tile of 8 frames by 16 bins. The detector estimates a
background for each bin, flags cells above a programmed multiple of it,
extends the flags to a mask by a cluster rule, and the accumulator sums the
kept cells into power, lag-one autocorrelation and a kept-cell count. One
128-bit record leaves per dwell.

The block is hardened flat on IHP SG13G2 as one level named ``rfix`` with top
module ``rfix``. The configuration arrives on a daisy-chained register ring
with its own asynchronous 20 MHz clock.

1.1 Data flow
-------------

The units below are one module each. The cell counts are the plan's estimates,
corrected by synthesis in the run records.

.. table:: Units of the block

   ====================  ======================  ===================================================
   Unit                  Module                  Function
   ====================  ======================  ===================================================
   Input buffer          ``rfix_input_buffer``   AXI4-Stream slave, 512-word sample FIFO, dwell tags
   Window                ``rfix_window``         Hann ROM, window multipliers, load port
   Register file         ``rfix_regfile``        32 x 36 bits, ports R0 R1 R2 and W0 W1 W2
   Butterfly             ``rfix_butterfly``      radix-2 butterfly, halving, rounding
   Sequencer             ``rfix_fft_sequencer``  window timing, schedule table, drain order
   Power                 ``rfix_power``          power of each drained bin, tile write
   Tile buffer           ``rfix_tile_buffer``    four 256x32 SRAMs as pairs A and B
   Detector              ``rfix_detector``       background, threshold, flags, mask register
   Cluster               ``rfix_cluster``        neighbour and whole-frame masking
   Accumulator           ``rfix_accumulator``    kept sums, autocorrelation, count, scaling
   Record output         ``rfix_record_out``     record assembly, AXI4-Stream master
   Configuration ring    ``rfix_config_ring``    ring shift register, crossing into ``clk``
   ====================  ======================  ===================================================

The SRAMs, clock gates and synchronizers are used only through the wrappers
``rfix_sram_512x32``, ``rfix_sram_256x32``, ``rfix_clock_gate``, ``rfix_sync``
and ``rfix_reset_sync``.

1.2 Rates
---------

The data rates are fixed by the input. A frame of 16 samples arrives in 32
cycles at one sample per two cycles, the FFT runs 32 butterflies in a 32-cycle
window, and a dwell of 8 frames fills one tile pair in 256 cycles while the
detector and accumulator work on the other pair. The sustained rate is one
record every 256 cycles.

The top parameter ``LANES`` sets the bins per cycle of the detector and
accumulator. At 2 the three passes over a tile take 192 cycles and a record
leaves every 256 cycles. At 1 the passes take 384 cycles, a record leaves
every 384 cycles and only 13 of the 16 channels fit, since 16 channels at
3 MS/s need a record every 320 cycles.

The block is hardened as two levels from one RTL. Both have the top module
``rfix``, the same ports, clocks, modes, budgets, pin sides, keep-out rule,
layers and grid, and their views are alternatives for one slot. ``LANES``
takes the value of the define ``RFIX_LANES``, which each level's design JSON
and flow settings give, and is 1 where the define is absent.

.. table:: Levels

   ==========  =========  ==========================  =====================
   Level       ``LANES``  Design JSON                 Records
   ==========  =========  ==========================  =====================
   ``rfix``    1          ``design.json``             one per 384 cycles
   ``rfix16``  2          ``designs/rfix16.json``     one per 256 cycles
   ==========  =========  ==========================  =====================

``rfix`` is release 1.0, chosen at the trial synthesis because the block
synthesized far above its planned size (the run record of the trial
synthesis gives the counts). ``rfix16`` serves all 16 channels.

Release 1.2 adds an ECO level on each of them, ``rfix_eco1`` and
``rfix16_eco1``, which differ from their base levels only in the
configuration that the core reset restores (Section 10). Release 1.3
lowers the power of all four by clock gates and a lighter clock tree
(Section 11), with the same function, outlines and pins.

2 Numeric formats
=================

All rounding in the block is round half to even, written ``rhe(v / 2^s)`` for
an exact integer ``v`` shifted right by ``s`` bits. Every result is bit-exact
against the reference model. Integers are two's complement where signed.

.. table:: Numeric formats

   ===========================  =======  ======================================================
   Quantity                     Bits     Format
   ===========================  =======  ======================================================
   Input sample I, Q            16       signed integer
   Hann coefficient ``w[n]``    16       unsigned, ``w[n] = rhe(16384 * (1 - cos(2*pi*n/16)))``
   FFT datum, each component    18       signed integer
   Twiddle ``W16^k``            16 + 16  signed Q2.14, ``rhe(2^14 * cos)``, ``rhe(-2^14 * sin)``
   Power ``P``                  32       unsigned integer
   Threshold multiple ``K``     12       unsigned U8.4 (value ``K / 16``)
   Lag-one coefficient          16 + 16  signed Q2.14, ``rhe(2^14 * cos)``, ``rhe(2^14 * sin)``
   Reciprocal ``recip[n]``      25       unsigned, ``recip[n] = rhe(2^24 / n)``, n = 1 to 128
   ===========================  =======  ======================================================

The coefficients are evaluated in double precision before rounding, and no
value lies on a rounding tie. The Hann window is the periodic one, so
``w[0] = 0`` and ``w[8] = 32768``.

2.1 Window
----------

Frame ``f`` of a dwell holds pulses ``16f`` to ``16f + 15``, and ``x[n]`` is
pulse ``16f + n``. Each component of the windowed datum is
``y[n] = rhe(x[n] * w[n] / 2^14)``. Its magnitude is at most 2^16, so a
component never exceeds 18 bits and the complex modulus stays below 92,682.

2.2 FFT
-------

The transform is a decimation-in-time radix-2 FFT of 16 points in four stages
of eight butterflies, computed in place. Stage ``s`` (1 to 4) pairs addresses
``i`` and ``i + h`` with ``h = 2^(s-1)`` inside each group of ``2h`` addresses,
with twiddle index ``k = (i mod h) * 8 / h``. A butterfly with operands ``a``
and ``b`` and twiddle ``W`` computes ``t = b * W`` exactly as

- ``t.re = b.re * W.re - b.im * W.im``
- ``t.im = b.re * W.im + b.im * W.re``

and writes ``rhe((a * 2^14 + t) / 2^15)`` to address ``i`` and
``rhe((a * 2^14 - t) / 2^15)`` to address ``i + h``, each component on its
own. Each stage therefore halves its result. Since ``w[n] + w[n+8]`` is
32768, the first stage leaves every component within 32,768 in magnitude.
``|W|`` exceeds 1 by less than 2 * 10^-5, so the later stages keep the
modulus of every datum below 46,400 and no stage needs saturation. Sample
``x[n]`` is loaded at address ``bitrev4(n)``, so bin ``X[k]`` ends at
address ``k``.

2.3 Power
---------

The power of bin ``k`` in frame ``f`` is ``P(f,k) = rhe((re^2 + im^2) / 4)``,
32 bits unsigned. The modulus bound of Section 2.2 keeps it below 2^30.

2.4 Detector
------------

The background ``B(k)`` of bin ``k`` is the fourth smallest of
``P(0,k)`` to ``P(7,k)`` (the value at index 3 of the eight sorted in
ascending order). Cell ``(f,k)`` is flagged when ``16 * P(f,k) > K * B(k)``,
an exact integer comparison, so no threshold is rounded.

2.5 Cluster rule
----------------

The mask follows the elementary circuit of the topological trigger in "The
Second Level Topological Trigger of the H1 Experiment at HERA I", sections 5.4
and 5.4.1, with frames in place of the polar angle and bins in place of the
azimuth. Cells are 8-connected. Bins wrap around (bin 15 neighbours bin 0),
as the azimuth does there, and frames do not (the rows outside frames 0 and
7 hold no flags). With ``F(f,k)`` the flag of cell ``(f,k)``:

- ``row(f',k)`` is ``F(f',k-1) | F(f',k) | F(f',k+1)``, the part of the 3x3
  square of ``(f,k)`` that lies in frame ``f'``.
- ``col(f,k')`` is ``F(f-1,k') | F(f,k') | F(f+1,k')``.
- Cell ``(f,k)`` is a pivot when ``F(f,k)`` is set and either
  ``row(f-1,k) & row(f+1,k)`` or ``col(f,k-1) & col(f,k+1)`` holds.
- Cell ``(f,k)`` is masked when ``F(f,k)`` is set, or, with neighbour masking
  enabled, ``F(f,k-1)`` or ``F(f,k+1)`` is set.
- Frame ``f'`` is masked, with frame masking enabled, when some pivot
  ``(f,k)`` with ``|f - f'| <= 1`` has ``row(f',k)`` set.

Every cluster that does not fit in a 2x2 square has a pivot, and no smaller
cluster has one, so a frame is masked only around a cluster larger than 2x2.
With excision disabled no cell is masked, and the flags are still counted in
the record's status. A cell is kept when excision is disabled, or when neither
the cell nor its frame is masked.

2.6 Accumulator and record fields
---------------------------------

Over the kept cells the accumulator forms, exactly,

- the kept power ``S = sum P(f,k)``, at most 39 bits,
- the kept count ``n``, 0 to 128,
- the lag-one autocorrelation ``R = sum P(f,k) * c(k)`` with
  ``c(k) = C(k) + j * D(k)``, ``C(k) = rhe(2^14 * cos(2*pi*k/16))`` and
  ``D(k) = rhe(2^14 * sin(2*pi*k/16))``, at most 54 bits signed for each
  component.

Because ``R`` is linear, it can be formed per bin as
``R = sum_k c(k) * S_k`` with ``S_k`` the kept power of bin ``k``. The record
fields are then

.. table:: Moment fields

   ==================  ===========================================  =============================
   Field               Value                                        Range and saturation
   ==================  ===========================================  =============================
   ``power``           ``rhe(S * recip[n] / 2^24)``                 unsigned 32 bits, clips at
                                                                    ``2^32 - 1``
   ``lag_re``          ``rhe(R.re * recip[n] / 2^39)``              signed 32 bits, clips at
                                                                    ``-2^31`` and ``2^31 - 1``
   ``lag_im``          ``rhe(R.im * recip[n] / 2^39)``              as ``lag_re``
   ``count``           ``n``                                        0 to 128
   ==================  ===========================================  =============================

``S * 128 / n`` equals ``S * recip[n] / 2^17``, so ``power`` carries bits 38:7
of ``S * 128 / n``, the mean kept-cell power, which never exceeds one 32-bit
cell. The autocorrelation fields carry ``R * 128 / n`` with one more bit of
shift, because ``|R|`` can equal ``S``. Since every cell stays below 2^30,
no field clips in operation. The clipping guards the full 32-bit cell, where
the rounding of ``recip[n]`` or of the field itself can push a field past
its range. A clipped field sets its saturation flag.
With ``n = 0`` the three moment fields are zero and the empty flag is set.

3 Record
========

A record is 128 bits, one per dwell, in dwell order.

.. table:: Record layout (``m_axis_tdata``)

   ===========  =========  ==========================================================
   Bits         Field      Meaning
   ===========  =========  ==========================================================
   31:0         power      mean kept-cell power (Section 2.6)
   63:32        lag_re     real part of the scaled lag-one autocorrelation
   95:64        lag_im     imaginary part
   103:96       count      kept cells ``n``
   111:104      status     flags, below
   115:112      channel    ``s_axis_tuser[15:12]`` of the dwell's first sample
   127:116      gate       ``s_axis_tuser[11:0]`` of the dwell's first sample
   ===========  =========  ==========================================================

The status flags are listed in the next table.

.. table:: Record status flags

   =====  ===================  ===================================================================
   Bit    Name                 Set when
   =====  ===================  ===================================================================
   0      ``power_sat``        ``power`` was clipped
   1      ``lag_sat``          ``lag_re`` or ``lag_im`` was clipped
   2      ``empty``            no cell was kept (``n = 0``)
   3      ``short``            ``tlast`` came before the 128th pulse, and the dwell was padded
   4      ``long``             the 128th pulse lacked ``tlast``, and the dwell was cut there
   5      ``frame_masked``     at least one whole frame was masked, 0 with excision disabled
   6      ``flagged``          at least one cell was flagged
   7      ``new_config``       the dwell is the first computed with a newly captured configuration
   =====  ===================  ===================================================================

3.1 Malformed dwells
--------------------

The input buffer counts pulses from the first sample after a dwell ends. A
dwell ends at the sample with ``s_axis_tlast`` set or at its 128th sample,
whichever comes first.

- If ``tlast`` comes at pulse ``p < 127``, the dwell is completed with
  ``127 - p`` zero samples, which the buffer writes on its own while
  ``s_axis_tready`` is low, and the record has ``short`` set. One more sample
  can be accepted after the ``tlast`` before the padding starts.
- If the 128th sample lacks ``tlast``, the dwell ends there and its record has
  ``long`` set. The samples that follow are accepted and discarded, up to and
  including the next one with ``tlast``, and the next dwell starts after it.

Channel and gate are taken from the first sample of a dwell.

4 Configuration ring
====================

The ring is a 32-bit shift register clocked by ``ring_clk``. At each rising
edge with ``ring_shift`` high it shifts right, taking ``ring_din`` into bit 31,
and ``ring_dout`` is bit 0. A host therefore shifts a word in bit 0 first and
reads the previous contents bit 0 first. The bit map is listed below with
the defaults of the base levels and of the ECO 1 levels.

.. table:: Ring register bit map

   =======  ===============  =======================================================  =======  =======
   Bits     Name             Meaning                                                  Base     ECO 1
   =======  ===============  =======================================================  =======  =======
   11:0     ``k``            threshold multiple ``K``, U8.4                           0x0A0    0x0A0
   12       ``excise``       excision enable                                          1        0
   13       ``neighbour``    neighbour masking enable                                 1        1
   14       ``frame``        frame masking enable                                     1        1
   15       ``clear``        clear the sticky status bits at capture                  0        0
   27:16    ``records``      records taken at the record port (``m_axis_tvalid``      ``-``    ``-``
                             and ``m_axis_tready`` high), modulo 4096 (status)
   28       ``malformed``    a record with ``short`` or ``long`` was taken            ``-``    ``-``
                             (status, sticky)
   29       ``saturated``    a record with a saturation flag was taken                ``-``    ``-``
                             (status, sticky)
   30       ``flagged``      a record with ``flagged`` was taken (status, sticky)     ``-``    ``-``
   31       ``busy``         the last ``ring_update`` was refused (status)            ``-``    ``-``
   =======  ===============  =======================================================  =======  =======

The default configuration is the one that the ``clk`` domain holds after its
reset. It is ``0x70A0`` at the base levels ``rfix`` and ``rfix16`` and
``0x60A0`` at the ECO levels ``rfix_eco1`` and ``rfix16_eco1``, which keep
every cell until the host writes a configuration (Section 10). Bits 31:16 are
written by the block at every ``ring_update`` and read back by shifting.

4.1 Update and crossing
-----------------------

A ``ring_update`` is a ``ring_clk`` edge with ``ring_update`` high and
``ring_shift`` low. The crossing into ``clk`` is a four-phase request and
acknowledge, each through a two-flop synchronizer (``rfix_sync``).

1. At an update, the ring samples its idle state, ``idle = !req & !ack_sync``.
   If idle, the shadow register (16 bits, no reset) takes bits 15:0 of the
   ring and ``req`` rises. Otherwise the shadow and ``req`` are left alone.
   In both cases bits 31:16 of the ring take the status word, with ``busy``
   set to ``!idle``.
2. The ``clk`` side captures the shadow into its pending register while the
   synchronized request is high and its own acknowledge is low, and raises
   the acknowledge. In the same edge it captures the status snapshot of
   bits 30:16 into a hold register, and clears the sticky bits if the captured
   ``clear`` bit is set (after the snapshot).
3. The ring drops ``req`` when it sees the synchronized acknowledge, and
   copies the status hold register into its status register while the
   synchronized acknowledge is high.
4. The ``clk`` side drops the acknowledge when the synchronized request is
   low.

The shadow therefore never changes while a capture can take it, and an update
that arrives during a transfer is refused as a whole and reported as ``busy``.
The host repeats a refused update. A host that reads the ring after every
update sees the outcome of that update in bit 31. The other status bits
loaded at an update hold the snapshot of the previous completed transfer,
so they lag by one update.

The status hold register changes only at a capture, at least two
``ring_clk`` periods before the ring can copy it on the acknowledge raised
there. A core reset lasts until the ring has stopped copying on an
acknowledge from before it (Section 8.2), so the ring copies one snapshot
whole.

4.2 Configuration in use
------------------------

The captured configuration waits in the pending register and takes effect
when the detector starts its next tile, so every record is computed with one
configuration. The record of the first tile computed with a newly captured
configuration has ``new_config`` set.

5 FFT engine
============

5.1 Register file
-----------------

The register file holds 32 entries of 36 bits in two banks of 16, bank 0 at
addresses 0 to 15 and bank 1 at 16 to 31. Frame ``F``, counted over the
frames loaded since reset, uses bank ``F mod 2``. The slots of an empty frame
(Section 5.3) issue no load, no write-back and no drain, so they leave both
banks alone. An entry holds the real part in
bits 17:0 and the imaginary part in bits 35:18. The ports are listed below.

.. table:: Register file ports

   ======  =========  ============================================================
   Port    Kind       Use
   ======  =========  ============================================================
   R0      read       butterfly operand ``a``
   R1      read       butterfly operand ``b``
   R2      read       drain to the power stage
   W0      write      butterfly result ``a + t``
   W1      write      butterfly result ``a - t``
   W2      write      windowed sample from the window unit
   ======  =========  ============================================================

A read address is loaded into the port's address register in the issue cycle
and the datum is in the operand register at the end of that cycle, one cycle
from address register to operand register. A read and a write of one entry in
one cycle return the old datum. A write port's enable and address arrive one
cycle ahead of its data and are decoded into registered per-entry selects, so
the decode stays off the write path. The schedule never writes one entry from two
ports in one cycle. Should it happen, W2 wins over W1, and W1 over W0. Each
entry has its own clock gate, enabled when a write port addresses it.

5.2 Latencies
-------------

A butterfly issued in slot ``t`` reads its operands in slot ``t`` and writes
both results back at the end of slot ``t + 6``, so a dependent butterfly can
issue in slot ``t + 7``. There is no bypass. Sample ``x[n]`` of a window's new
frame is read from the input SRAM in slot ``2n`` and written through W2 at the
end of slot ``2n + 3``, so it can be read from slot ``2n + 4``.

5.3 Windows
-----------

The sequencer runs windows of 32 slots. A window issues exactly one butterfly
in every slot, starts the 16 loads of a new frame, and drains 16 bins of
earlier frames through R2. Consecutive frames overlap, so a window holds the
late stages of earlier frames and the early stages of the new one.

The input SRAM has write and read slots on alternate cycles, and a window
starts only on the read-slot phase, so its loads always use read slots. A
window starts when it has work, that is when the input buffer holds the 16
samples of the next frame or a frame is still in flight. The first frame of a
dwell is taken only while the tile pair that the dwell will fill is free.
When no frame is ready or taken, the window runs with the new frame's slots
empty, so the frames already in flight finish, and the empty frame issues no
load, write-back or drain. A held first frame lets the previous dwell's last
frames finish, so that dwell's pair becomes full without waiting for the
detector to release the other pair. A started window never stops, so
back-pressure only delays the start of the next window.

5.4 Schedule
------------

The schedule table of 32 slots is generated by the reference model and is
read by the sequencer. Bins are drained in the order in which their
addresses were loaded (addresses 0, 8, 4, 12, 2, 10, and so on), since a
natural-order drain would hold address 8 longer than two banks allow. The
model checks every table against these rules:

- every slot issues one butterfly, and each operand is read at least one
  slot after the write-back of its load or of its producing butterfly, so a
  dependent butterfly issues at least 7 slots after its producer;
- every address is drained after its last write-back and before the load of
  the frame two later in the same bank, and at most 63 cycles after the
  write-back of its own load;
- every address is drained no later than the end of the window that reads
  its next sample from the input SRAM, so that a gap between windows never
  lets a load that is already in flight overwrite an undrained bin;
- drains leave in load order, at most one a slot.

The model checks the table with gaps of every length from 0 to 40 cycles
between windows, as well as back to back. The generated table and its
figures follow.

.. include:: fft_schedule.rst

6 Detector and accumulator
==========================

The tile of a dwell lies in one tile pair. Within a pair, SRAM 0 holds the
even bins and SRAM 1 the odd bins, at address ``8f + (k >> 1)``. The power
stage writes each drained bin there. A pair is free, filling, full or in use
by the detector. The sequencer takes a free pair for the first bin of a
dwell's frame 0, and the pair becomes full after the last bin of frame 7.

The detector starts a full pair when it is idle, or in the cycle after the
last read of its current tile when the other pair is already full, provided
the accumulator has no record waiting. It loads the pending configuration
(Section 4.2) in the sixth cycle of the first pass. Lane
``l`` of ``LANES`` reads the bins with ``k mod LANES = l``, one SRAM word per
cycle, in three passes:

1. background, with each of the bin's eight powers inserted into four sorted
   registers, then ``K * B(k)`` once per bin;
2. flags, into the 8x16 mask register;
3. accumulation of the kept cells after the cluster logic of Section 2.5.

The pair is released when the third pass has read its last word. Scaling by
``recip[n]`` and the record's assembly may overlap the next tile.

7 Interfaces
============

The ports, their timing and the outcome of every meeting of requests are
specified in the interface specification. In brief, samples enter on
``s_axis_*`` on the west edge, records leave on ``m_axis_*`` on the east edge,
and the ring, scan, clock and reset ports lie on the south edge.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

There are two clock domains, which are asynchronous to each other.

.. table:: Clocks by mode

   =======  ==================================  ==================================  ===========================
   Mode     ``clk``                             ``ring_clk``                        Case analysis
   =======  ==================================  ==================================  ===========================
   func     8.333 ns, 0.25 ns setup, 0.05 hold  50 ns, 1.5 ns setup, 0.05 ns hold   ``scan_mode`` 0, ``scan_en`` 0
   shift    50 ns, 0.25 ns setup, 0.05 hold     50 ns, 1.5 ns setup, 0.05 ns hold   ``scan_mode`` 1               
   =======  ==================================  ==================================  ===========================

8.2 Resets
----------

Each reset asserts asynchronously and releases through a two-flop reset
synchronizer (``rfix_reset_sync``) in its own domain. A reset of one domain
clears that domain alone.

.. table:: Resets

   ================  ===============  ===========================================================
   Reset             Minimum length   Effect
   ================  ===============  ===========================================================
   ``rst_n``         4 ``clk``        clears the ``clk`` domain, restores the default
                     cycles and 3     configuration, ``s_axis_tready`` and ``m_axis_tvalid``
                     ``ring_clk``     low; a ring request still pending at release is captured
                     cycles
   ``ring_rst_n``    4 ``ring_clk``   clears the ring register, its status register and the
                     cycles           request; ``ring_dout`` low; shift and update ignored;
                                      never causes a capture
   ================  ===============  ===========================================================

The minimum lengths cover the synchronizers of both handshakes. A core
reset must span at least four rising ``clk`` edges and three rising
``ring_clk`` edges (150 ns with ``ring_clk`` at 50 ns). An acknowledge that
reached the ring's synchronizer before the reset is then seen by the ring,
which copies the status hold register and drops its request while the reset
lasts, so no capture follows the reset for that request. A request whose
acknowledge did not reach the ring stays high and is captured after the
reset. With a shorter core reset a request can be captured twice, and the
status hold register can change at an edge at which the ring copies it. A
ring reset of 4 ``ring_clk`` cycles (200 ns) exceeds the 3 ``clk`` cycles that
the acknowledge needs to follow a dropped request.

The internal ``clk`` reset releases at the second rising ``clk`` edge after
``rst_n`` rises, and ``s_axis_tready`` can rise at the third. The ring accepts
``ring_shift`` and ``ring_update`` from the third rising ``ring_clk`` edge
after ``ring_rst_n`` rises, and ignores them at the first two. A record on
``m_axis_tdata`` when ``rst_n`` falls may or may not have been taken by the
consumer, and ``m_axis_tdata`` has no reset.

8.3 Scan
--------

Scan is full scan with mux-D flops, inserted by the flow after synthesis, in
eight chains. Chains 0 to 6 hold the ``clk`` domain, balanced, and chain 7
holds the ``ring_clk`` domain. No chain ends on the first stage of a
synchronizer. ``scan_mode`` bypasses both reset synchronizers, and
``scan_en`` drives the test enable of every clock gate. In the RTL,
``scan_out`` is held low unless ``scan_mode`` is high, so it is constant in
the functional mode. With ``scan_mode`` and ``scan_en`` high, each
``scan_out[n]`` repeats ``scan_in[n]`` after as many shift cycles as chain
``n`` has flops. The RTL has no chains, so there ``scan_out`` follows
``scan_in`` directly.

.. include:: floorplan.rst

10 Revisions and ECO 1
======================

ECO 1 turns excision off after the core reset. The pending configuration
that ``rst_n`` restores is ``0x60A0`` in place of ``0x70A0``, so ``excise``
(bit 12) is 0, every cell is kept, and every record passes unexcised until
the host writes a configuration. ``K`` (0x0A0), ``neighbour`` and ``frame``
keep their defaults, and flagged cells are still counted into the record
status and the sticky ``flagged`` bit. The first tile computed after a
capture has ``new_config`` set and uses the written ``excise``
(Section 4.2). The ring reset (``ring_rst_n``) leaves the pending
configuration alone, as before.

The change is made because the default ``K`` of 10.0 is not calibrated to a
receiver's noise, and the block should remove nothing before the host has
set it. Ports, timing, the ring protocol, the record layout and the
throughput do not change.

10.1 Defaults by revision
-------------------------

The configuration default of each level is listed below.

.. table:: Configuration default by level

   ===============  ==========  =============  ==========  ==========
   Level            Built from  First release  Default     ``excise``
   ===============  ==========  =============  ==========  ==========
   ``rfix``         RTL         1.0            ``0x70A0``  1
   ``rfix16``       RTL         1.1            ``0x70A0``  1
   ``rfix_eco1``    ``rfix``    1.2            ``0x60A0``  0
   ``rfix16_eco1``  ``rfix16``  1.2            ``0x60A0``  0
   ===============  ==========  =============  ==========  ==========

10.2 Method
-----------

The frozen RTL, flow and scripts of ``rfix`` and ``rfix16`` stay as they
are, so make rebuilds the release databases of both levels, and the ECO is a
script on each of those routed databases. The changes to the RTL, the model,
the testbench and the vectors are one patch, ``eco/eco1/eco1.patch``.
``make eco1-src`` applies it without fuzz to a copy of the checkout in
``build/eco1/src`` and fails if it does not apply.

Sign-off resolves every path from the project's root, so each ECO level has
its own design JSON under ``eco/eco1/``, which names the copy's RTL, bench,
vectors and model. ``make eco1-synth`` synthesizes the copy with the frozen
settings, and equivalence compares the ECO's netlist with that netlist.

10.3 Reconnection
-----------------

ECO 1 is metal-only. No cell is added, removed, moved or resized, and only
existing pins are reconnected. At both levels synthesis built
``u_config_ring.pending[12]`` as inverted storage on a ``sg13g2_sdfrbpq_1``,
the kit's scan flop with an active-low reset to 0 and a Q output only. An
inverter on Q (``u_config_ring._304_``) drives net ``config_excise``, whose
one load is the excise input of a NAND2 in ``u_detector``. The flop's D
comes from an OR-AND-invert gate (``u_config_ring._559_``, o21ai) and a NAND2
(``u_config_ring._558_``), which give ``D = select ? Q : !shadow[12]``.

The pins are reconnected as listed below, where ``_304_`` and ``_559_`` are
cells of ``u_config_ring``. The shadow bit net is the net of ``shadow[12]``,
and at ``rfix16`` it is the output of a repair buffer after that register.

.. table:: Pins reconnected by ECO 1

   ===========================================  =================  =====================================
   Pin                                          Before             After
   ===========================================  =================  =====================================
   excise input of the NAND2 in ``u_detector``  ``config_excise``  Q net of the flop
   input of the inverter ``_304_``              Q net of the flop  shadow bit net
   output of the inverter ``_304_``             ``config_excise``  ``u_config_ring.shadow_inverted[12]``
   A1 of the o21ai ``_559_``                    shadow bit net     ``u_config_ring.shadow_inverted[12]``
   ===========================================  =================  =====================================

The flop then stores ``pending[12]`` itself, so its reset gives ``excise``
0, and ``D = select ? Q : shadow[12]``. The net ``config_excise`` is left
without pins and is removed. The scan chain still runs from Q to the next
flop's SCD, so the chains are unchanged.

10.4 Routing
------------

Three nets are routed again: the Q net of the flop, the shadow bit net and
``u_config_ring.shadow_inverted[12]``. In the trial of ECO 1 (run record of
ECO 1) the detailed router was run on the whole database with only these
three nets unrouted. At ``rfix16`` it moved the wires of 153 other nets,
among them clock nets whose tapered ends it rewrote, and at ``rfix`` it left
an antenna violation on a moved scan net (``read1_data[13]``, Metal4
cumulative ratio 272 against 200). Hold lost on a moved net would have no
cell to repair it.

The ECO therefore routes the three nets in a scratch database in which every
other net is held as fixed special wiring, and splices their new wiring into
the patched database, so no other net changes. An antenna violation on a
changed net may be fixed only by its layers, because a diode is an added
cell, and the script stops on a violation. The flow's own final steps then
extract the database, time it at both corners and write the GDS.

A hold or antenna miss that routing alone cannot fix would turn the change
into a functional ECO. Every start cell would then keep its place, cells
would be added only in free space and listed, and the frozen table would keep
the placement in place of the base layers.

10.5 Levels and sign-off
------------------------

The ECO levels and their files are listed below.

.. table:: ECO 1 levels

   ===============  ==========  ===============================  ============================
   Level            Built from  Design JSON                      Sign-off configuration
   ===============  ==========  ===============================  ============================
   ``rfix_eco1``    ``rfix``    ``eco/eco1/rfix_eco1.json``      ``signoff/rfix_eco1.toml``
   ``rfix16_eco1``  ``rfix16``  ``eco/eco1/rfix16_eco1.json``    ``signoff/rfix16_eco1.toml``
   ===============  ==========  ===============================  ============================

Each configuration includes its base level's locked limits unchanged and adds
a ``[frozen]`` table. The table starts from the base level's final database
and keeps the ports, pins, pin order, outline, base layers and clock tree,
with TopMetal1 unchanged. The goals allow at most 0 cells added, removed,
resized and moved, and bound the nets rerouted at 4, the count of the
trial with held routing (the three routed nets and the removed
``config_excise``). A fault in which the ECO script is not applied, with the base level's
database in place of the ECO's, must fail equivalence.

11 Clock gates and power
========================

Release 1.3 lowers the workload power of both levels by at least 10% below
release 1.2 with the same function, clock, outline and pins. Every change
is a clock gate on registers that already load through an enable, or a
change to the clock tree. No register's next state changes, so release
1.2's tests, vectors and record content hold unchanged.

11.1 Clock gates
----------------

Every clock gate is an ``sg13g2_slgcp_1`` behind ``rfix_clock_gate``, with
``scan_en`` on its test enable, so every gate is open while a chain shifts.
Each gate added in release 1.3 takes as its enable the load enable of its
register group, and the RTL keeps that load enable on the registers. A gate
held open therefore loads nothing that the registers would not load.

The clock gates are listed below, with the registers behind each.

.. table:: Clock gates

   =========================================  =======  =====================================  ======================================  =======
   Gate                                       Count    Registers                              Enable                                  Release
   =========================================  =======  =====================================  ======================================  =======
   ``u_regfile.g_entry[i].u_gate``            32       entry value, 36 bits                   ``write_q`` (a write addresses i)       1.0
   ``u_window.u_gate``                        1        window stages, 163 bits                read or coefficient stage active        1.0
   ``u_detector.u_clock_gate``                1        detector registers                     ``busy``                                1.0
   ``u_accumulator.u_clock_gate``             1        accumulator registers                  ``busy``                                1.0
   ``u_record_out.g_entry[i].u_gate``         2        record buffer entry, 128 bits          record taken into entry i               1.3
   ``u_record_out.u_output_gate``             1        ``m_axis_tdata``, 128 bits             ``send``                                1.3
   ``u_input_buffer.u_staging_gate``          1        staging data, user and last, 49 bits   sample accepted                         1.3
   ``u_input_buffer.u_dwell_gate``            1        ``dwell_user``, 16 bits                first sample of a dwell stored          1.3
   ``u_input_buffer.u_tag_gate``              1        dwell tag memory, 8 x 18 bits          ``tag_push``                            1.3
   ``u_*_sram*.u_read_gate``                  5        SRAM read register, 32 bits each       read issued in the cycle before         1.3
   =========================================  =======  =====================================  ======================================  =======

The enable of ``u_output_gate`` comes from ``m_axis_tready`` through the
load enable of the output register, so it is timed from the port to the
gate's clock pin within the port's input budget. Every gate's enable is
timed by the gate's clock gating check at the gate's own clock arrival,
which is earlier than that of the registers behind it.

11.2 Clock tree
---------------

Both levels build the tree by the method of Section 9.8: repeaters every
400 um, nets over the fanout limit split, the fitted clock wire estimate,
the skew floor and measured SRAM taps. Leaf buffers are ``sg13g2_buf_4``,
which drives a cluster of at most eight clock pins within 100 um, in place
of the tree builder's ``sg13g2_buf_16``, and the tree has no dummy loads.
Before the floor, a free-running leaf net whose registers all arrive after
the 99th percentile of register arrivals is moved to the free-running tree
net within 300 um that brings it nearest the median arrival, where a timed
trial brings it 0.05 ns nearer the median without falling below the 99th
percentile less the skew target.

11.3 Power
----------

The power figure is sign-off's: the locked testbench's workload run on the
final netlist, at the typical corner, in the functional mode, with
extracted parasitics. The release run of 1.3 gave the figures below,
which rest on the SRAMs' typical-only model.

.. table:: Workload power by level

   ==========  ===========  ===========  =========================
   Level       Release 1.2  Target       Release run of 1.3
   ==========  ===========  ===========  =========================
   ``rfix``    54.43 mW     48.98 mW     40.97 mW (route-16)
   ``rfix16``  62.26 mW     56.03 mW     50.87 mW (rfix16-route-12)
   ==========  ===========  ===========  =========================

The ECO 1 levels carry the goal of their base level, since they fill the
same slot: ``rfix_eco1`` read 40.36 mW (rfix-eco1-5) and ``rfix16_eco1``
49.63 mW (rfix16-eco1-5) in the same run. All four levels gave SIGNOFF
PASS there.
