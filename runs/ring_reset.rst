..
   ----------------------------------------------------------------------------
   ring_reset.rst
   Ring status copy across a core reset
   ----------------------------------------------------------------------------

=====================================
Ring status copy across a core reset
=====================================

1 Cause
=======

At a capture the ``clk`` side loads the status hold register and raises its
acknowledge, and the ring copies the hold register into its status register
at every ``ring_clk`` edge at which its synchronized acknowledge is high
(specification, Section 4.1). A core reset clears the acknowledge and the
request synchronizer at once, while the ring's acknowledge synchronizer keeps
an acknowledge sampled before the reset for up to two more ring edges. With
``rst_n`` at the former minimum of 4 ``clk`` cycles the ring still had its
request high when the internal reset released, so the request was captured
a second time, and the hold register was reloaded within picoseconds of the
ring edge that copied it. In silicon the 15 status flops could then load a
mix of the two snapshots or go metastable.

2 Fix
=====

The core reset's minimum length is now 4 ``clk`` cycles and 3 ``ring_clk``
cycles: ``rst_n`` must span four rising ``clk`` edges and three rising
``ring_clk`` edges, 150 ns at the 50 ns ring clock (specification,
Section 8.2). The last ring edge that can copy on an acknowledge from before
the reset is the third after the reset falls, and the ring drops its request
at or before it, so the request is low before the request synchronizer
samples again. A request whose acknowledge never reached the ring stays high
and is captured after the reset, with the hold register loaded at least two
ring periods before the ring copies it. The length is counted in edges, so it
holds at any ring clock period.

RTL, constraints and flow are unchanged apart from the comment on the hold
register. The crossing's reason in the four sign-off configurations states
the new minimum.

3 Sweep
=======

``tb/io/tb_config_ring_reset.sv`` drives ``rfix_config_ring`` with both
``rfix_reset_sync`` instances. Each trial writes a configuration through the
ring with records counted first, so the two snapshots differ, and asserts
``rst_n`` at a swept time around E0, the ring edge at which the first flop of
the acknowledge synchronizer samples the acknowledge high. The sweep covers
ring periods of 50, 77.7 and 250 ns, 42 ring phases in 0.2 ns steps across a
``clk`` period and reset times in 1 ns steps from one ring period before E0
to one after, 31,878 trials in all. A change of ``status_hold`` from 10 ns
before to 2 ns after a copying edge fails, since the crossing is bounded to
one ``clk`` period of delay plus the ring clock's 1.5 ns setup uncertainty.
The bench also requires that a request still high at the internal release
is captured, that the configuration after the reset is the default or the
written word, and that a later update is captured whole.

The table gives the closest change of the hold register before a copying
edge, with ``+fault`` holding ``rst_n`` for the former 4 ``clk`` cycles.

.. table:: Sweep of a core reset during a transfer

   ============  =============================  ============================
   ``ring_clk``  4 ``clk`` cycles (``+fault``)  4 ``clk`` and 3 ``ring_clk``
   ============  =============================  ============================
   50 ns         0.007 ns, 504 violations       100.009 ns, none
   77.7 ns       2.494 ns, 164 violations       155.597 ns, none
   250 ns        175.028 ns, none               500.045 ns, none
   ============  =============================  ============================

The ``+fault`` run also left 190 requests uncaptured: they were high at the
internal release, and the ring dropped them just after it on an acknowledge
from before the reset. The bench printed

.. code-block:: text

   PASS tb_config_ring_reset trials=31878 closest=100.009 ns
   fault run of tb_config_ring_reset fails as it must: FAIL tb_config_ring_reset errors=190 violations=668 closest=0.007 ns

At the new minimum every change comes about two ring periods before the
copying edge, which is the capture ahead of its own acknowledge. At 250 ns
even the former length is far from an edge, because the hazard needs a ring
period close to the reset's length. The sweep takes 13 s.

4 Resets of the top-level bench
===============================

The locked top-level bench holds ``rst_n`` for 4 ``clk`` cycles in its core
resets and for 8 ``clk`` cycles at power-up, both below the new minimum.
``make reset-min`` runs a copy in which its four
``core_reset_release(4.0)`` calls hold ``rst_n`` for three ``ring_clk``
periods. The runs ``reset_core``, ``reset_both`` and ``config_reset`` passed
on the RTL of ``rfix`` and ``rfix16`` and, as ``make eco1-reset-min``, on the
patched RTL of both ECO levels. ``make reset-min-damaged`` rejects a ring
whose ``rst_n`` keeps the configuration, on which ``reset_core`` failed at
the first record after a core reset in mid-traffic. The four-state reset
check holds ``rst_n`` for three ``ring_clk`` periods. ``tb_config_ring``'s
core resets now last the new minimum, counted on ring edges.

5 Layout and sign-off
=====================

The fix changes a comment of the RTL and the crossing's reason in the
sign-off configurations, so every level was built and signed off again.
``make signoff LEVEL_CORES=7 SIGNOFF_FLAGS=--record`` from a fresh clone of
commit c360243 with an empty build folder, on a machine other than that of
release 1.3, took 4 h 42 min while a run of the test command and the bench
runs of the fix shared the machine. It gave SIGNOFF PASS at all four levels
with every own check passing (run table, Section 5). The release bars
(``signoff run signoff/LEVEL.toml --release``, six threads for the base
levels and four for the ECO levels) then passed at all four levels on the
same build, and ``make views`` read back the views of all four. The rows
that sign-off's ``--record`` wrote in ``runs/signoff.csv`` equal release
1.3's byte for byte, so the README's figures stand.

.. code-block:: text

   SIGNOFF PASS rfix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rfix16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix16_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars ended as follows.

.. code-block:: text

   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfix16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfix_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rfix16_eco1: 32 passed; not applicable: rebuilt, levels

6 Not checked
=============

- The sweep runs on the RTL in zero-delay simulation and shows no
  metastability. The margin stands in for the crossing's path delay and the
  ring clock's uncertainty.
- Sign-off's crossing check does not follow a reset of one domain through a
  handshake into the other, so it did not flag the fault and does not check
  the fix.
- The core reset runs at the new minimum run on the RTL only. The locked
  bench, which sign-off runs on the RTL and both netlists, still applies the
  shorter resets, which the design meets there because zero-delay
  simulation loads the hold register cleanly.
- The power-up reset of the locked bench (8 ``clk`` cycles) is not run at
  the new minimum. At power-up no acknowledge can be in flight.
