..
   ----------------------------------------------------------------------------
   rfix16_rtl.rst
   Register differences of rfix16 from its RTL
   ----------------------------------------------------------------------------

=====================================
rfix16 register differences from RTL
=====================================

1 Failure
=========

Sign-off's ``rtl`` check of run rfix16-route-5 proved every output, 5,344
of 5,348 register next states, every clock, reset and macro input of the
final netlist equal to the RTL. Four compare points stayed undecided and
were left to 64 random runs of 20,000 cycles, which then found differences.

.. code-block:: text

   note: not a full proof: 4 of 16895 compare points rest on 20000 random cycles
     (u_window.coefficient_code_q[10], u_accumulator.kept_bin[0],
      u_accumulator.pair_index[0] and 1 more)
   fail random: 101 differences from the RTL in 64 random runs of 20000 cycles:
     u_accumulator.g_part[0].term[10] in cycle 475, ...

The undecided points were ``u_window.coefficient_code_q[10]``, which
``rfix`` also leaves to the random runs without a difference, and three
registers of the accumulator: ``kept_bin[0]``, ``sum_index[0]`` and
``pair_index[0]``.

2 Stage
=======

Sign-off's ``equiv`` check of route-5 proved the final netlist equal to
the synthesized one with no undecided point. The ``rtl`` check was then
run on route-5's synthesized netlist alone, read into a database of its
own (``signoff run signoff/rfix16.toml --only rtl`` with the build folder
pointed at it). It failed the same way, with 98 differences in the product
terms of both parts (``u_accumulator.g_part[1].term[0]`` and on, first in
cycle 475) and the same four undecided points. The difference therefore
comes from synthesis. Scan insertion, repair and the ECO stage add none.

3 Cause
=======

At two lanes the detector issues lane 0 with an even bin, so bit 0 of its
tag bins is 0 after reset and never changes. The flow synthesizes each unit
as a module of its own. Inside the detector the tag registers of that bit
fold to the constant, but the accumulator receives the bit through its
``accumulate_bin`` port and keeps three flip-flops for it:
``kept_bin[0]``, then ``sum_index[0]``, then ``pair_index[0]``, which
selects the lag coefficient of each product term. Sign-off reads the RTL
flat, where the constant passes the port and the three registers fold as
well. The netlist's three flip-flops thus have no counterpart, and in a
random run they start from values that the RTL never holds, and the
product terms, which load at every edge, are formed with another
coefficient (first in cycle 475).

At one lane, lane 0 takes every bin in turn and bit 0 toggles, so the
registers exist in both designs and ``rfix`` passes.

The difference cannot reach a record after a reset. ``kept_bin[0]`` loads
the constant at every edge of the accumulator's gated clock. It has done so
before ``sum_valid`` first rises, so ``sum_index[0]`` is 0 whenever
``sum_valid`` is high, and ``pair_index[0]`` loads only then. A part's
``active`` flag is set in the same cycle, and a product term enters the sum
only under ``term_valid``, which follows ``active``. The three flip-flops
nevertheless held a constant and served no function. This agrees with the
bench, which passed on both netlists from three random starts and from all
ones.

4 Fix
=====

At two lanes the accumulator now takes its kept bin as
``{accumulate_bin[3:1], 1'b0}``, so synthesis of the module drops the three
registers as the flat reading does. At one lane it takes ``accumulate_bin``
as before.

The table compares the ``rtl`` check on the synthesized netlist of
route-5's RTL with the one after the change, both synthesized by the
project's flow at two lanes.

.. table:: rtl check on the synthesized netlist

   ==============================  =====================  =====================
   Figure                          Before (route-5 RTL)   After (commit fdf0453)
   ==============================  =====================  =====================
   Synthesized cells               54,471                 54,003
   Compare points                  16,895                 16,892
   Undecided points                4                      1 (window, as rfix)
   Differences in random runs      98                     0
   ``random`` item                 fail                   pass
   ==============================  =====================  =====================

The cell count falls by more than the three flip-flops, because the
coefficient select of both parts no longer decodes bit 0 of the pair index.

After the change ``make rfix-unchanged`` proved ``rfix``'s synthesized
netlist equivalent to release 1.0's, and its damaged case failed. The
function run of ``rfix16`` (``make LEVEL=rfix16 function``) passed the bench
at 256 cycles per record, with coverage of 99.0% of lines and 98.4% of
branches, and 86.7% of mutants caught (90.0% in control), the six survivors
being those listed before. On the routed netlist of the release run,
rfix16-route-7, the ``rtl`` check passed all 7 items, with only the
window's compare point resting on random cycles.
