..
   ----------------------------------------------------------------------------
   correlation.rst
   Flow parasitics and slack against sign-off on route-7
   ----------------------------------------------------------------------------

======================
Sign-off correlation
======================

1 Cause
=======

On route-7 the flow's final report read setup +0.012 ns, while sign-off read
-0.604 ns on the same database. Global routing had read +0.493 ns. The flow
timed every stage on the platform's ``setRC.tcl`` and its final report on an
extraction in the report's own session, and both differ from sign-off in
three ways:

- ``setRC.tcl`` gives Metal5 0.086 fF/um, where the routed extraction shows
  0.200 fF/um, and Metal5 carries most long nets.
- ``setRC.tcl`` sets 2 ohm per cut on Via1 to Via4 and writes that value into
  the database, so the flow's extraction inherited it. The technology LEF and
  sign-off take 20 ohm.
- Sign-off times the slow corner at 1.12 times the nominal capacitance and
  the fast corner at 0.88 times. The flow read one nominal SPEF for both.

2 Layer parasitics
==================

Each net's routed length per layer and its via count were read from
route-7's DEF, and sign-off's nominal SPEF was fitted to them by least
squares over all 57,260 nets (``flow/triage.py parasitics`` with
``--routed``). The fit is given in the table below, against
the platform's values. Total capacitance includes coupling, which the timer
grounds.

.. table:: Routed parasitics per layer, nominal, route-7

   ========  ============  ===========  ==============  ==============  ==============
   Layer     Routed (um)   Vias below   Fit (fF/um)     setRC (fF/um)   Fit (ohm/um)
   ========  ============  ===========  ==============  ==============  ==============
   Metal2    689,459       179,989      0.152           0.169           0.440
   Metal3    1,223,522     159,117      0.176           0.183           0.441
   Metal4    583,416       24,472       0.152           0.166           0.435
   Metal5    715,490       13,142       0.200           0.086           0.439
   ========  ============  ===========  ==============  ==============  ==============

The fitted via resistance was 20.1 ohm on every cut layer, the LEF's value.
On nets longer than 200 um the capacitance fit changed by less than 0.01
fF/um, so one set of values serves all lengths. ``setRC.tcl`` gives 2.5 to
0.63 ohm/um, up to six times the extracted resistance.

Placement estimates have no layers. On nets of 200 to 1000 um of Steiner
length the routed wire was 1.03 to 1.05 times the Steiner length and carried
0.180 to 0.191 fF and about 1.4 ohm (vias included) per um of it. Clock nets
routed 0.90 times their Steiner length at 0.143 fF/um. These values went
into ``flow/rc_corners.tcl``, which sets each layer, via and wire estimate at
the slow and the fast corner with sign-off's capacitance scale.

3 Estimates against the extraction
==================================

Each net's estimated capacitance on route-7's global routing database
(``estimate_parasitics -spef_file``) was compared with sign-off's extraction
of the routed layout by ``flow/triage.py parasitics``. The ratios are given
in the table below, binned by the extracted capacitance. The platform's
values are compared with the nominal SPEF, and ``rc_corners.tcl`` at the
slow corner with the slow SPEF, whose bins hold slightly fewer small nets
than the counts shown.

.. table:: Extracted over estimated capacitance, 49,894 nets matched by name

   ===============  =======  ================  ================  ===============  ===============
   Extracted (fF)   Nets     Placement, setRC  Placement, new    Routing, setRC   Routing, new
   ===============  =======  ================  ================  ===============  ===============
   0 to 5           37,425   0.97              0.90              0.47             0.49
   5 to 10          4,209    1.00              0.94              0.75             0.79
   10 to 20         3,665    0.99              0.92              0.80             0.83
   20 to 50         2,314    1.01              0.95              0.93             0.91
   50 to 100        1,317    1.03              0.94              1.10             0.95
   100 to 200       898      1.15              1.05              1.41             1.01
   over 200         66       1.21              1.13              1.67             1.07
   all              49,894   1.05              0.98              0.92             0.86
   ===============  =======  ================  ================  ===============  ===============

With the new values the long nets, on which the failing paths lie, are
within 7% at global routing and 13% at placement. Global routing still gives
short nets about twice their routed capacitance, because it counts wire
across each gcell that a net touches. That cannot be corrected per layer
without undoing the long nets, so its estimates stay pessimistic.

4 Final report
==============

``flow/final_report_pre.tcl`` is a hook ahead of the stock final report
(``PRE_FINAL_REPORT_TCL``). It writes the final database, extracts it with
``flow/eco_extract.tcl`` in a separate session (IHP's pattern rules, cut
resistance from the technology LEF, one extraction), writes corner copies
with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``, and replaces the stock
report's extraction and read with ``read_spef -corner`` of each copy. On
route-7 the SPEF that ``eco_extract.tcl`` wrote matched sign-off's
byte for byte apart from the date and the divider character.

5 Slack against sign-off
========================

The slack that each way of timing read on route-7 is given in the table
below. Sign-off's figures are from its report. Estimates were made on the
global routing database, whose netlist lacks the antenna diodes and the
repair of global routing, so they compare with sign-off less closely than
the routed rows.

.. table:: Slow-corner setup and fast-corner hold, route-7

   ===============================================  ==========  ==========  ==========  ============
   Timing                                           Setup (ns)  TNS (ns)    Hold (ns)   Slew or cap
   ===============================================  ==========  ==========  ==========  ============
   Sign-off                                         -0.604      -5.06       +0.027      23
   Final report, stock                              +0.012      0.00        +0.031      0
   Routed, sign-off's extraction and corner copies  -0.604      -5.06       +0.027      23
   Global routing estimate, setRC                   +0.493      0.00        +0.041      0
   Global routing estimate, rc_corners.tcl          -0.84       -36.15      +0.05       not read
   Placement estimate, setRC                        +0.64       0.00        not read    not read
   Placement estimate, rc_corners.tcl               -0.29       -2.80       not read    not read
   ===============================================  ==========  ==========  ==========  ============

The routed row was read in an ECO timing session (``flow/eco.tcl``), which
reads the database and the corner copies as the hook does, with both corners
in one session. It equals sign-off's worst setup, total negative slack, hold
and its 16 slew and 7 capacitance misses, so the flow now reads the same
figure within 1 ps where it used to read 0.62 ns better.

The hook itself ran in the final report of the ECO's first round
(see the timing ECO record), and sign-off's timing (``--only timing``) was run on the
same database. Both are given in the table below.

.. table:: Final report with the hook against sign-off, ECO round 1 of route-7

   ==============================  ==============  ==============  ==============
   Figure                          Final report    Sign-off        Difference
   ==============================  ==============  ==============  ==============
   Setup, slow, func (ns)          +0.0318         +0.0318         below 0.1 ps
   Hold, fast, func (ns)           +0.0274         +0.0274         below 0.1 ps
   TNS, slow (ns)                  0.00            0.00            none
   Slew pins over, slow            2               2               none
   Capacitance pins over, slow     0               0               none
   ==============================  ==============  ==============  ==============

The final report times the flow's constraints, in which ``scan_en`` is
free, so it is compared with sign-off's functional mode. On the database of
round 2 the final report read setup +0.0570 ns and hold +0.0275 ns against
sign-off's +0.0570 and +0.0275. Its worst capacitance slack showed the pin
that sign-off found 0.7 fF over its limit, but its violation count read 0,
so the flow's counts of electrical misses are not to be taken alone.

6 Repair margins
================

Repair at placement and after the clock tree works on placement estimates,
which read 0.31 ns better than sign-off on route-7 with the new values,
against 1.24 ns better with the platform's. Repair after global routing
works on its estimate, which now reads 0.24 ns worse than sign-off, against
1.10 ns better before. A setup
margin of 0.3 ns (``SETUP_SLACK_MARGIN``, now 0.5) therefore covers the
placement stages, and the global routing stage needs none. The long nets are
estimated up to 13% low at placement, so ``CAP_MARGIN`` and ``SLEW_MARGIN``
can come down from 20% to 15%. Neither margin has been tried in a run, and
the residual after routing is left to the ECO stage.

7 Not run
=========

The full flow has not been run with ``rc_corners.tcl`` and the hook, so the
stages' own logs on the new values do not exist yet. The hook has run on
the ECO variant only, not on route-7's base variant. ORFS's detailed
placement step sources the platform's ``setRC.tcl`` after the hooks' values
are loaded, so its own repair needs ``rc_corners.tcl`` sourced again in
``POST_DETAIL_PLACE_TCL``. Per-layer estimates
were not compared for the clock tree, whose nets were fitted as one group.
The clock and register file reports still read one SPEF for every corner
unless they are given the corner copies.
