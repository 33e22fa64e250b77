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

The top-level bench's ``core_reset_release`` holds ``rst_n`` for the given
``clk`` cycles and for at least three rising ``ring_clk`` edges, and
releases it a quarter ring period after the third edge. Its power-up
sequence holds ``rst_n`` in the same way. Every core reset of the bench
therefore spans at least three ``ring_clk`` edges and 13 ``clk`` edges, and
sign-off runs each at the minimum length on the RTL and both netlists of
every level (Section 6). The four-state reset check holds ``rst_n`` for
three ``ring_clk`` periods, and ``tb_config_ring``'s core resets last the
new minimum, counted on ring edges.

Before the lock's bench was updated it held ``rst_n`` for 4 ``clk`` cycles
in its core resets and for 8 at power-up. Until then a patched copy of it
(``make reset-min``, ``make eco1-reset-min``) ran the
runs ``reset_core``, ``reset_both`` and ``config_reset`` with three
``ring_clk`` periods on the RTL of all four levels, and passed; its damaged
case (``make reset-min-damaged``) rejected a ring whose ``rst_n`` keeps the
configuration, at the first record after a core reset in mid-traffic. The
copy no longer matched the bench that it edited once the bench changed,
and the bench itself now applies the minimum, so the copy and its targets
were removed from the build and CI.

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

6 Sign-off with the updated bench
=================================

The bench of Section 4 replaced the locked bench in commit c5696ce, which
also removed the patched copy. ``make signoff LEVEL_CORES=7
SIGNOFF_FLAGS=--record`` from a fresh clone of c5696ce with an empty build
folder built all four levels (route-18, rfix16-route-14, rfix-eco1-7 and
rfix16-eco1-7; run table, Section 6) in 4 h 24 min, while a run of the test
command shared the machine for its first hour. The flow inputs equal those
of Section 5's build, and every level gave SIGNOFF PASS with every own
check passing.

.. code-block:: text

   SIGNOFF PASS rfix: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rfix16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfix16_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

At each level the bench's twelve runs passed on the RTL, and the gate-level
check passed on the synthesized and the final netlist (24 of 24), among
them ``reset_core``, ``reset_both`` and ``config_reset`` with every core
reset at the minimum. Sign-off's bench check found ``rst_n`` low for
0.00913 % to 4.93 % of a run at ``rfix`` and 0.0155 % to 8.21 % at
``rfix16``, against 0.00359 % to 4.91 % and 0.00609 % to 8.18 % in
Section 5's build. Coverage (98.776 % of lines and 98.131 % of branches at
``rfix`` and ``rfix_eco1``, 99.016 % and 98.418 % at ``rfix16`` and
``rfix16_eco1``) and the mutants (26 of 30 at every level, 19 of 20 in
control at ``rfix`` and ``rfix_eco1``, 18 of 20 at ``rfix16`` and
``rfix16_eco1``, the same survivors as in Section 5's build) met their
bars unchanged.

The workload run's power is that of Section 5 to four figures. In
``runs/signoff.csv`` the row of ``rfix`` is unchanged at 40.9711 mW, and
those of ``rfix16``, ``rfix_eco1`` and ``rfix16_eco1`` moved by
0.0001 mW, to 50.8682, 40.3565 and 49.6328 mW. The longer power-up reset
changes the activity before the workload's window, not its length
(164,666 ns at ``rfix`` and 112,966 ns at ``rfix16`` in both builds).
Every other recorded row is unchanged.

The release bars (``signoff run signoff/LEVEL.toml --release``, six
threads for the base levels and four for the ECO levels) then passed at all
four levels on the same build in 43 min, and ``make views`` read back the
views of all four.

.. code-block:: text

   SIGNOFF PASS rfix: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfix16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfix_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rfix16_eco1: 32 passed; not applicable: rebuilt, levels

7 Not checked
=============

- The sweep runs on the RTL in zero-delay simulation and shows no
  metastability. The margin stands in for the crossing's path delay and the
  ring clock's uncertainty.
- Sign-off's crossing check does not follow a reset of one domain through a
  handshake into the other, so it did not flag the fault and does not check
  the fix.
