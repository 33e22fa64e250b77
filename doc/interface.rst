..
   ----------------------------------------------------------------------------
   interface.rst
   Ports, ring register and access rules of rfix
   ----------------------------------------------------------------------------

=========================
rfix interface
=========================

1 Ports
=======

The block has four interfaces and the clock, reset and scan ports. Each
interface sits on one edge of the outline. Budgets are the delays outside the
block, measured from the mean clock arrival at the block's registers, and
apply to both directions of a handshake.

.. table:: Ports of rfix

   ===================  ====  =====  =====  ===============  =======================================================
   Port                 Dir   Width  Edge   Budget (func)    Description
   ===================  ====  =====  =====  ===============  =======================================================
   ``clk``              in    1      south  8.333 ns         core clock
   ``rst_n``            in    1      south  asynchronous     core reset, active low
   ``s_axis_tdata``     in    32     west   3.3 ns           sample, I in bits 15:0, Q in bits 31:16
   ``s_axis_tuser``     in    16     west   3.3 ns           channel in bits 15:12, range gate in bits 11:0
   ``s_axis_tlast``     in    1      west   3.3 ns           last (128th) pulse of a dwell
   ``s_axis_tvalid``    in    1      west   3.3 ns           sample valid
   ``s_axis_tready``    out   1      west   3.3 ns           sample accepted, from a register
   ``m_axis_tdata``     out   128    east   4.6 ns, 20 fF    record, from a register without reset
   ``m_axis_tvalid``    out   1      east   4.6 ns, 20 fF    record valid, from a register
   ``m_axis_tready``    in    1      east   4.6 ns           consumer ready, enables the output register
   ``ring_clk``         in    1      south  50 ns            configuration ring clock, asynchronous to ``clk``
   ``ring_rst_n``       in    1      south  asynchronous     ring reset, active low
   ``ring_din``         in    1      south  22 ns            ring serial input
   ``ring_shift``       in    1      south  22 ns            shift enable
   ``ring_update``      in    1      south  22 ns            update request
   ``ring_dout``        out   1      south  22 ns            ring serial output
   ``scan_mode``        in    1      south  static           test mode, 0 in normal operation
   ``scan_en``          in    1      south  22 ns (shift)    scan shift enable, 0 in normal operation
   ``scan_in``          in    8      south  22 ns (shift)    scan chain inputs
   ``scan_out``         out   8      south  22 ns (shift)    scan chain outputs, 0 while ``scan_mode`` is 0
   ===================  ====  =====  =====  ===============  =======================================================

Every input is driven by a ``sg13g2_buf_4`` and every output sees 10 fF,
except the record outputs, which see 20 fF. The ring ports are timed against
``ring_clk``. In the shift mode the scan ports of chains 0 to 6 are timed
against the 50 ns shift clock on ``clk`` and those of chain 7
(``scan_in[7]``, ``scan_out[7]``) against ``ring_clk``. ``scan_en`` reaches every
chain and is timed against both clocks.

``rst_n`` must be held low for at least 4 ``clk`` cycles and 3 ``ring_clk``
cycles, with both clocks running, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. The specification derives these lengths in Section 8.2.

2 Sample stream
===============

A sample is accepted at a rising ``clk`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. ``s_axis_tready`` comes from a register, so it
may fall in the cycle after a transfer. The block accepts at most one sample
per two cycles on average, which is its sustained rate. The source must keep
``tdata``, ``tuser`` and ``tlast`` stable while ``tvalid`` is high and
``tready`` is low, and must not drop ``tvalid`` before the transfer.

A dwell is 128 samples of one channel and range gate, with ``s_axis_tlast``
on the last. The handling of a dwell whose ``tlast`` comes early or is missing
is given in Section 3.1 of the specification. While the core reset is
asserted, and until the third ``clk`` edge after it ends, ``s_axis_tready`` is
low and no transfer is accepted.

3 Record stream
===============

A record is taken at a rising ``clk`` edge with ``m_axis_tvalid`` and
``m_axis_tready`` both high. ``m_axis_tready`` drives the load enable of the
output register directly (it loads when ``!m_axis_tvalid || m_axis_tready``),
so a record is presented exactly once and a new one can follow in the next
cycle. ``m_axis_tdata`` is stable while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. The record layout is given in Section 3 of the
specification. Back-pressure on this port stops the detector, then the FFT
windows and then the input, without losing or repeating a record.

While the core reset is asserted ``m_axis_tvalid`` is low. A record that was
on the port when ``rst_n`` fell may or may not have been taken, and the
records of dwells that were inside the block are lost.

4 Configuration ring
====================

The ring register and its update handshake are specified in Section 4 of the
specification. The table below gives its bit map once more for the host.

.. table:: Ring register

   =======  ===============  ======  ==================================================
   Bits     Field            Access  Description
   =======  ===============  ======  ==================================================
   11:0     ``k``            RW      threshold multiple ``K``, U8.4, default 0x0A0
   12       ``excise``       RW      excision enable, default 1, or 0 at ECO 1 levels
   13       ``neighbour``    RW      neighbour masking enable, default 1
   14       ``frame``        RW      frame masking enable, default 1
   15       ``clear``        RW      clear the sticky status bits at capture, default 0
   27:16    ``records``      RO      records taken at the record port
                                     (``m_axis_tvalid`` and ``m_axis_tready`` high),
                                     modulo 4096
   28       ``malformed``    RO      a record with ``short`` or ``long`` was taken
                                     (sticky)
   29       ``saturated``    RO      a record with a saturation flag was taken (sticky)
   30       ``flagged``      RO      a record with ``flagged`` was taken (sticky)
   31       ``busy``         RO      the update that loaded this word was refused
   =======  ===============  ======  ==================================================

The core reset restores the configuration word ``0x70A0`` at ``rfix`` and
``rfix16`` and ``0x60A0`` at ``rfix_eco1`` and ``rfix16_eco1``. The ECO 1
levels reset ``excise`` to 0 because the default ``K`` is not calibrated to a
receiver's noise, and they keep every cell until the host writes a
configuration. A host that relies on excision therefore writes one after
every core reset, and the record of the first tile computed with it has
``new_config`` set. The ring reset leaves the configuration in the ``clk``
domain as it is at every level.

The read-only bits are loaded into the ring at every update, so a host reads
them by shifting after an update. A host writes a configuration as follows.

1. Shift 32 bits in with ``ring_shift`` high, bit 0 first.
2. Pulse ``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low.
3. Shift 32 bits out (and in), reading bit 31 (``busy``) as the 32nd bit.
4. If ``busy`` was set, repeat from step 1.

After ``ring_rst_n`` rises, the ring ignores ``ring_shift`` and
``ring_update`` at the first two rising ``ring_clk`` edges and accepts them
from the third.

5 Meeting requests
==================

Where two requests can meet on one resource, the outcome is fixed as below.

.. table:: Outcome of meeting requests

   =====================================================  ===========================================================
   Requests that meet                                     Outcome
   =====================================================  ===========================================================
   Two or three register file writes to one entry         Never issued by the schedule. W2 wins over W1, W1 over W0.
   Register file read and write of one entry, one cycle   The read returns the old datum.
   Input SRAM write and read                              Never in one cycle: writes use write slots and reads use
                                                          read slots, which alternate.
   Tile SRAM write by the power stage and read by the     Never on one SRAM: the power stage writes the filling pair
   detector                                               and the detector reads the other.
   ``ring_update`` while a transfer is in progress        Refused as a whole, ``busy`` reads 1, the host repeats it.
   ``ring_update`` and ``ring_shift`` high together       Shift only.
   Configuration capture in ``clk`` during a tile         The tile keeps its configuration. The captured one waits
                                                          and takes effect at the next tile start.
   Configuration capture at the cycle of a tile start     Order is free: the tile uses either the old or the new
                                                          configuration whole, and ``new_config`` marks the first
                                                          tile that uses the new one.
   Two captures before a tile start                       The later one is used.
   ``m_axis_tready`` falling while a record is offered     The record stays on the port until it is taken.
   Output back-pressure at a window start                 A dwell's first frame is not taken until the tile pair
                                                          that it will fill is free. Windows with frames in flight
                                                          still run, and a started window runs to its end.
   ``rst_n`` while a ring request is pending              The request is captured after the reset ends, unless
                                                          its acknowledge reached the ring before the reset.
                                                          The ring then drops it during the reset, and the
                                                          default configuration stays.
   ``ring_rst_n`` during a transfer                       The request drops. A capture already under way in
                                                          ``clk`` completes with the shadow, which has no reset.
   =====================================================  ===========================================================
