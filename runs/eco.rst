..
   ----------------------------------------------------------------------------
   eco.rst
   Timing ECO on the routed database of route-7
   ----------------------------------------------------------------------------

==========
Timing ECO
==========

1 Stage
=======

The ECO stage (``flow/eco.tcl``, ``make eco`` from ``flow/eco.mk``) repairs
the routed database of the base variant in rounds and writes the ``eco``
variant, whose final report and GDS then come from ORFS as for the base.
Each round runs two sessions:

- ``flow/eco_extract.tcl`` extracts the round's input with IHP's pattern
  rules and the technology LEF's cut resistance, as sign-off does, and
  writes the nominal SPEF with slow and fast copies (``*C_UNIT`` 1.12 and
  0.88 PF).
- ``flow/eco.tcl`` reads the database and both copies by ``read_spef
  -corner``, times it, and stops the loop when the input is no better than
  the best database before it. Otherwise it removes the fill, repairs slew
  and capacitance, sizes up the driver of any macro input still over its
  slew limit, repairs setup and then hold, locks every cell that repair left
  unchanged around ``detailed_placement``, destroys the wires of each net
  whose pins changed, and routes those nets again (incremental global
  routing, detailed routing, antenna repair), then places fill and runs
  ``global_connect``.

Repaired nets are timed on placement estimates with the wire values of
``flow/rc_corners.tcl`` (``est::set_parasitics_src placement``), and every
other net keeps its extracted parasitics. In route-4's ECO the repaired
nets had no wires at all (EST-0027), so repair worked on figures that the
new routing did not bear out, and setup went from 0.00 to -0.62 ns.
Estimates from global routing could not serve, because repair then stopped
on a net whose route did not reach its pins:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_detector._8221_/Y' and net
   'u_detector._4096_' at grid (1443600, 630000): found route to 1 pins, expected 2

2 Round 1 on route-7
====================

The rounds ran on a copy of route-7 (``build/h_eco``) with six threads. The
first session read the same figures as sign-off:

.. code-block:: text

   [INFO FLW-0933] ECO round 1 input: setup -0.604 ns, hold 0.027 ns, TNS -5.064 ns, 23 slew and capacitance misses
   [INFO RSZ-0038] Inserted 47 buffers in 48 nets.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0936] ECO round 1: 47 cells added, 57612 locked
   [INFO FLW-0937] ECO round 1: 107 nets to route again

Legalisation moved 53 cells by 21.2 um at most. Detailed routing of the
107 nets began with 1,960 violations and converged to none in four
iterations. Antenna repair then found 10 violations, a second routing left
1, and a third left none. The loop then called ``repair_antennas`` once more
and routed a fourth time for nothing, so it now routes again only while
``check_antennas`` finds a violation. The round took 35 minutes, nearly all
of it detailed routing. The next session read the result:

.. code-block:: text

   [INFO FLW-0933] ECO round 2 input: setup 0.032 ns, hold 0.026 ns, TNS 0.000 ns, 2 slew and capacitance misses

Round 1 ran as a session of its own, and the later rounds were the stage's
loop resumed on its databases (``ECO_RESUME=1``). The loop's first start
stopped on a refused ``detailed_route`` option (``-bottom_routing_layer``,
DRT-0509), and its second on a Tcl parse error after legalisation that did
not recur when the same round was started again.

3 Round 2
=========

The two misses left were A_DIN[17] of tile SRAMs b0 and b1, over their 0.595
ns slew limit by 0.014 ns. One ``buf_2`` drives both pins over about 300 um,
and ``repair_design`` left the net alone in both rounds. The round now sizes
up the driver of every macro input that is still over its limit:

.. code-block:: text

   [INFO FLW-0938] u_tile_buffer/place15935 sized from sg13g2_buf_2 to sg13g2_buf_4 for u_tile_buffer.u_tile_sram_b1.u_macro/A_DIN[17]
   [INFO FLW-0936] ECO round 2: 8 cells added, 57692 locked
   [INFO FLW-0937] ECO round 2: 18 nets to route again
   ECO round 2 took 965 s
   [INFO FLW-0933] ECO round 3 input: setup 0.057 ns, hold 0.025 ns, TNS 0.000 ns, 0 slew and capacitance misses
   [INFO FLW-0935] ECO rounds done, build/h_eco/results/ihp-sg13g2/rfix/eco/eco_2.odb is kept

Detailed routing of the 18 nets converged in 5 iterations, and one antenna
violation took a second routing. A third session, limited to two rounds,
only timed the result and kept it.

Sign-off then found one capacitance miss that the flow had not counted:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regfile/place14640/X 300.7 fF (at most 300)

The flow's final report showed the same pin in its worst capacitance slack
(-0.0007 pF) but gave a violation count of 0, and the stage had compared
rounds by that count. A negative worst slack now counts as one miss at
least, and the loop was resumed for a third round.

4 Round 3
=========

Round 3 read that miss and buffered the net:

.. code-block:: text

   [INFO FLW-0933] ECO round 3 input: setup 0.057 ns, hold 0.025 ns, TNS 0.000 ns, 1 slew and capacitance misses
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO FLW-0937] ECO round 3: 2 nets to route again
   ECO round 3 took 621 s
   [INFO FLW-0933] ECO round 4 input: setup 0.057 ns, hold 0.025 ns, TNS 0.000 ns, 0 slew and capacitance misses
   [INFO FLW-0935] ECO rounds done, build/h_eco/results/ihp-sg13g2/rfix/eco/eco_3.odb is kept

5 Results
=========

The work of each round is given in the table below. Run time includes the
extraction, about 15 s a round.

.. table:: ECO rounds on route-7, six threads

   ======  ===========  ==============  ============  ================  ==========
   Round   Cells added  Cells resized   Nets routed   Detailed routes   Time (min)
   ======  ===========  ==============  ============  ================  ==========
   1       47           6               107           4                 35
   2       8            2               18            2                 16
   3       1            0               2             1                 10
   ======  ===========  ==============  ============  ================  ==========

The figures of each database are given in the table below. Sign-off ran
``--only timing`` on the ``eco`` variant's final database after rounds 1, 2
and 3, and the flow's figures are from its final report with the new hook.
Setup and electrical checks are at the slow corner, hold at the fast one,
all in the functional mode.

.. table:: Route-7 before and after each ECO round

   ========  ==========  ==========  ========  ==========  ===========  ===========
   Database  Timing      Setup (ns)  TNS (ns)  Hold (ns)   Slew over    Cap over
   ========  ==========  ==========  ========  ==========  ===========  ===========
   route-7   sign-off    -0.604      -5.06     +0.027      16           7
   round 1   flow        +0.032      0.00      +0.027      2            0
   round 1   sign-off    +0.032      0.00      +0.027      2            0
   round 2   flow        +0.057      0.00      +0.027      0            0
   round 2   sign-off    +0.057      0.00      +0.027      0            1
   round 3   flow        +0.057      0.00      +0.027      0            0
   round 3   sign-off    +0.057      0.00      +0.027      0            0
   ========  ==========  ==========  ========  ==========  ===========  ===========

After round 1 the worst setup path was the butterfly's first product stage
(``u_butterfly.cosine_code_q[0]`` to ``split_q[0][169]``) at +0.032 ns, and
round 2's one setup repair took the worst path to +0.057 ns, from tile
SRAM a0's read register to the detector's flags. Hold stayed at +0.027 ns
on the window's read index into the butterfly, where the ECO changed
nothing. The ECO added 56 cells to route-7's 57,618. On round 3's database
sign-off's slack and electrical checks failed only on their open rows, which
no longer have a miss under them:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.057434 ns (at least 0), u_tile_buffer.u_tile_sram_a0.read_data[8]$_DFFE_PP_/Q
        to u_detector.flags[115]$_DFFE_PP_/D
   pass hold/func/fast_1p32V_m40C 0.027451 ns (at least 0)
   pass slew/func/slow_1p08V_125C 0 pins over; worst u_tile_buffer.u_tile_sram_b1.u_macro/A_DIN[10] 0.5875 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_regfile/place16310/X 282.9 fF (at most 300)
   fail pending/*: nothing fails under the pending row rfix:slack: remove the row

6 Output
========

The stage writes the ``eco`` variant (``results/ihp-sg13g2/rfix/eco``) and
leaves the base variant as the flow made it. Its final report, SPEF with
corner copies, netlist, DEF and GDS come from ORFS (``do-6_report
do-gds``), so sign-off can read it as it reads the base variant. Because
each start reads the base variant's ``6_final.odb``, ``make eco`` starts
from the same database after every ``make final``, and ``make signoff``
rebuilds the ECO result when it depends on ``eco`` and sign-off's files name
the ``eco`` variant. Sign-off's files name the base variant today, so the
runs above read the ECO database through a build folder of links
(``build/h_eco_sign``).

7 Not run
=========

Sign-off ran only its timing group on the ECO result. DRC, LVS, routing,
antenna, placement, power and the project's own checks were not run on it,
although detailed routing ended with no violation and ``check_antennas``
found none. The whole stage has not been run through ``make eco``: the
loop was started by hand with the variables that ``flow/eco.mk`` sets, in
three starts with ``ECO_RESUME``, and the final report
through ORFS with ``PRE_FINAL_REPORT_TCL`` and ``LAYER_PARASITICS_FILE`` on
the command line. The shift mode's setup figures in these sign-off runs
differ from route-7's record, because the shift constraints changed after
route-7's sign-off run.

8 Nets routed again
===================

Sign-off's DRC found one marker of the kit's rule M2.b in route-15, the
fourth release run of 1.3: a Metal2 spacing of 0.205 um (at least 0.21)
at (494.88, 1017.49) um, inside net ``u_butterfly._01406_``. Its route, as
written in the ECO variant's ``6_final.def`` and already in the base
variant's, ran one Metal2 leg 5 nm off its track:

.. code-block:: text

   NEW Metal2 ( 494880 1017640 ) ( * 1017660 )
   NEW Metal2 ( 494875 1017660 ) ( 494880 * )
   NEW Metal2 ( 494875 1017370 ) ( * 1017660 )
   NEW Metal2 ( 494400 1017370 ) ( 494875 * )

The detailed router's own check ended with 0 violations on that database,
since the technology LEF that it reads does not carry the rule. The same
DEF holds 601 Metal2 jogs of 5 nm in all, and only this one gave a marker,
so the stage does not search the layout for such shapes: it routes again
the nets that a level names.

``flow/eco_reroute.tcl`` (``make eco-reroute``, run by ``make eco`` after
the rounds) reads the kept round's ``6_1_fill.odb``, destroys the wires of
the nets in the level's ``RFIX_REROUTE_NETS`` (``flow/levels/rfix.mk``),
routes them again in the routed design with incremental global routing
and the rounds' detailed routing and antenna repair, places fill again and
writes ``6_1_fill.odb``. A named net that the design lacks, or that has no
wire, stops the stage (FLW-0941, FLW-0942), since the list then belongs to
another netlist. ``rfix16`` names no net.

Trial reroute-1 ran the script at 8 threads on a copy of route-15's build,
then ``make eco-final`` and sign-off's timing, LVS and DRC groups on it
(``signoff run signoff/rfix.toml -D build=build/jog --only
drc,lvs,timing``). The net took its tracks:

.. code-block:: text

   + ROUTED Metal2 ( 494400 1017370 ) ( 494880 * )
   NEW Metal2 ( 494400 1010940 ) ( * 1017370 )
   ...
   NEW Metal1 ( 494880 1017370 ) Via1_YY

Detailed routing took 4 iterations to 0 violations (138 in the first, on
the regions that it opened), and antenna checking found none. DRC passed
with 0 markers (3 of 3 items), LVS passed, and the timing group passed
with setup +0.143 ns and hold +0.041 ns, against +0.142 and +0.040 ns on
route-15. The trial did not run the other groups; the release run judges
the stage in full.
