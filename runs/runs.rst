..
   ----------------------------------------------------------------------------
   runs.rst
   Table of the runs of rfix
   ----------------------------------------------------------------------------

==========
rfix runs
==========

The table lists every run that decided something, newest last. Slack is at
the slow corner (1.08 V, 125 C) in the functional mode with 5% derates and
0.25 ns setup uncertainty. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement. Figures that rest on the SRAMs'
Liberty models carry the kit's characterization, which is not silicon data.

.. table:: Runs

   ==========  ====================  ===========  ===========  =============  ========  =====  =================================  ========================
   Run         Stage reached         WNS (ns)     TNS (ns)     Hold (ns)      Overflow  DRC    Area                               Record
   ==========  ====================  ===========  ===========  =============  ========  =====  =================================  ========================
   trial-1     synthesis             not timed    not timed    not timed      none      none   708,684 um2 cells at LANES = 2     trial_synthesis
   trial-2     synthesis             not timed    not timed    not timed      none      none   658,704 um2 cells at LANES = 1     trial_synthesis
   trial-3     detailed placement    -1.96        -213.6       -0.37          none      none   not recorded                       trial_placement
   trial-4     detailed placement    -0.04        -0.11        -0.34          none      none   die 1712.16 x 1141.56 um, 54.6%    trial_placement
   route-1     global routing        -0.09        -0.19        +0.04          32        none   1712.16 x 1141.56 um, 57% (flow)   first_pass
   route-2     GDS, sign-off         -2.88        -107.3       +0.0014        0         486    1712.16 x 1141.56 um, 56.8%        first_pass
   route-3     global routing        not timed    not timed    not timed      1,075     none   1723.68 x 1149.12 um               first_pass
   route-4     GDS, sign-off         -0.376       -12.48       +0.0023        0         4      1723.68 x 1149.12 um, 56.6%        first_pass, frozen_pass
   route-5     GDS, make signoff     -0.722       -93.81       +0.025         0         4      1802.88 x 1202.04 um, 51.6%        frozen_pass
   route-6     GDS, timing only      -0.686       -45.82       -0.027         0         not    1802.88 x 1202.04 um               frozen_pass
                                                                                        run
   route-7     GDS, make signoff     -0.604       -5.06        +0.027         0         0      1802.88 x 1202.04 um, 51.6%        frozen_pass
   eco-7       ECO on route-7,       +0.057       0.00         +0.027         0         not    route-7 and 56 cells               eco
               sign-off timing                                                          run
   cts-11      clock tree only       not timed    not timed    not timed      none      none   route-7's placement                clock_tree
   regfile-2   global routing        +0.514       0.00         not timed      0         none   route-7's netlist                  regfile_placement
   route-8     GDS, ECO, sign-off    +0.079       0.00         +0.034         0         0      1802.88 x 1202.04 um, 52.5%        closure_pass
   route-9     GDS, make signoff     +0.079       0.00         +0.034         0         0      1802.88 x 1202.04 um, 52.5%        closure_pass, release
   route-10    GDS, make signoff     +0.079       0.00         +0.034         0         0      1802.88 x 1202.04 um, 52.5%        rfix_unchanged
   route-11    GDS, make signoff,    +0.404       0.00         +0.010         0         0      1802.88 x 1202.04 um, 52.4%        release
               release 1.1
   route-12    GDS, make signoff,    +0.404       0.00         +0.010         0         0      1802.88 x 1202.04 um, 52.4%        release
               release 1.2
   ==========  ====================  ===========  ===========  =============  ========  =====  =================================  ========================

Overflow and DRC count belong to global and detailed routing, which the trial
did not reach. Hold before the clock tree is the input SRAM's data hold,
which the plan closes with an early SRAM clock and hold repair after the
tree. Route-1 and route-3 stopped at global routing and give the flow's
figures after the tree. From route-2 on, slack, hold, DRC and utilization
are sign-off's (extracted parasitics with 1.12 times the capacitance at the
slow corner, 5% derates, every corner), and hold is the worst over the
corners. Utilization is sign-off's figure, cells and macros over the whole
core, which the plan's count (core less the keep-out) exceeds by about a
point.

Run cts-11 gave a slow-corner arrival spread of 0.291 ns on route-7's
placement, and regfile-2 gave the register file's write slack on global
routing estimates with 1.12 times the capacitance. From route-8 on the flow
estimates with the routed extraction's layer values and sign-off's corner
scale (run record of the correlation), and the ECO stage follows routing.

Route-10 rebuilt ``rfix`` from a fresh clone after the levels were added,
side by side with ``rfix16``, and gave route-9's databases byte for byte.

2 Runs of rfix16
================

The table lists the runs of the two-lane level in the same terms. The
trials stop at placement or global routing and give the flow's figures.

.. table:: Runs of rfix16

   ==============  ====================  ===========  ===========  =============  ========  =====  =================================  ===================
   Run             Stage reached         WNS (ns)     TNS (ns)     Hold (ns)      Overflow  DRC    Area                               Record
   ==============  ====================  ===========  ===========  =============  ========  =====  =================================  ===================
   rfix16-synth-1  synthesis             not timed    not timed    not timed      none      none   727,660 um2 cells, 54,471 cells    rfix16_trial
   rfix16-place-1  global placement,     -58.0        -49,544      not timed      none      none   1876.80 x 1251.18 um (trial)       rfix16_trial
                   stopped
   rfix16-place-2  detailed placement    -0.40        -1.59        not timed      none      none   1876.80 x 1251.18 um, 50.0%        rfix16_trial
                                                                                                   (placed, CI check's count)
   rfix16-route-1  detailed routing,     +0.003       0.00         +0.041         0         2 at   1836.96 x 1224.72 um               rfix16_flow
                   stopped                                                                  stop
   rfix16-route-2  global routing,       not timed    not timed    not timed      none      none   1836.96 x 1224.72 um               rfix16_flow
                   stopped twice
   rfix16-route-3  global routing        +0.004       0.00         +0.048         0         none   1836.96 x 1224.72 um               rfix16_flow
   rfix16-route-4  GDS, make signoff     +0.385       0.00         +0.021         0         0      1836.96 x 1224.72 um, 56.1%        rfix16_first_pass
   rfix16-route-5  GDS, make signoff     +0.594       0.00         -0.013         0         0      1836.96 x 1224.72 um, 56.0%        rfix16_first_pass
   rfix16-synth-2  synthesis, rtl check  not timed    not timed    not timed      none      none   54,003 cells                       rfix16_rtl
   rfix16-eco-5    ECO on route-5,       +0.323       0.00         +0.020         0         not    route-5 and 26 hold buffers        rfix16_hold
                   sign-off timing                                                          run
   rfix16-route-6  GDS, make signoff     +0.481       0.00         -0.009         0         2      1888.32 x 1258.74 um, 52.8%        rfix16_frozen_pass
   rfix16-cts-4    GDS, base variant     +0.60        0.00         not timed      0         not    1888.32 x 1258.74 um               rfix16_clock
                                         (flow)                                             run
   rfix16-route-7  GDS, make signoff,    +0.537       0.00         +0.019         0         0      1888.32 x 1258.74 um, 52.3%        release
                   release 1.1
   rfix16-route-8  GDS, make signoff,    +0.537       0.00         +0.019         0         0      1888.32 x 1258.74 um, 52.3%        release
                   release 1.2
   ==============  ====================  ===========  ===========  =============  ========  =====  =================================  ===================

Route-1 and route-3 give the flow's figures after repair at global routing.
Route-4 gives sign-off's slack, measured while 60 reset tree nets had no
or partial parasitics, and its utilization is the layout check's count of
the core less the keep-out.

Route-12 and rfix16-route-8 rebuilt both levels from a fresh clone in the
release run of 1.2. Their routed and final databases equal route-11's and
rfix16-route-7's byte for byte.

3 Runs of ECO 1
===============

The table lists the runs of the metal-only ECO 1 on the final databases of
route-11 and rfix16-route-7 (run record of ECO 1), and on those of the
release runs of 1.2 and 1.3. Slack and hold are
sign-off's where the stage says so, and the area column gives the ECO's
change.

.. table:: Runs of ECO 1

   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ========
   Run              Stage reached           WNS (ns)     TNS (ns)     Hold (ns)      Overflow  DRC    Area                                Record
   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ========
   rfix-eco1-1      detailed routing,       not timed    not timed    not timed      0         not    no cell changed; antenna violation  eco1
                    stopped                                                                    run    on a moved net
   rfix16-eco1-1    GDS, timing of the      not timed    not timed    -0.0137 ns on  0         not    no cell changed; 153 nets moved     eco1
                    moved nets                                        a moved net              run
   rfix-eco1-2      GDS, sign-off           +0.404       0.00         +0.010         0         0      no cell changed; 4 nets rerouted    eco1
   rfix16-eco1-2    GDS, sign-off           +0.537       0.00         +0.019         0         0      no cell changed; 4 nets rerouted    eco1
   rfix-eco1-3      GDS, make signoff,      +0.404       0.00         +0.010         0         0      no cell changed; 4 nets rerouted    eco1
                    release 1.2
   rfix16-eco1-3    GDS, make signoff,      +0.537       0.00         +0.019         0         0      no cell changed; 4 nets rerouted    eco1
                    release 1.2
   rfix-eco1-4      GDS, make signoff,      +0.142       0.00         +0.040         0         1      no cell changed; 4 nets rerouted;   power
                    fourth release run                                                                    route-15's M2.b marker
                    of 1.3
   rfix16-eco1-4    GDS, make signoff,      +0.282       0.00         +0.030         0         0      no cell changed; 4 nets rerouted    power
                    fourth release run
                    of 1.3
   rfix-eco1-5      GDS, make signoff,      +0.143       0.00         +0.041         0         0      no cell changed; 4 nets rerouted    release
                    release 1.3
   rfix16-eco1-5    GDS, make signoff,      +0.282       0.00         +0.030         0         0      no cell changed; 4 nets rerouted    release
                    release 1.3
   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ========

The first trials routed the changed nets with the detailed router on the
whole database, and the second ones with every other net held. The second
trials' sign-off runs failed only ``record``, since the ECO levels had no
row in ``runs/signoff.csv`` yet.


4 Runs of release 1.3
=====================

The table lists the builds of the power recovery (power run record). The
screening builds stop after the clock tree, where the slack is the flow's
after its repair with estimated parasitics, and each is named by the fix
set of the power run record's screening tables. Power is the screen's
estimate at the typical corner.

.. table:: Runs of release 1.3

   ==================  ======================  ===========  ===========  =============  ========  =====  ==================================  ========
   Run                 Stage reached           WNS (ns)     TNS (ns)     Hold (ns)      Overflow  DRC    Area                                Record
   ==================  ======================  ===========  ===========  =============  ========  =====  ==================================  ========
   rfix-cts-p1         clock tree, gates and   +0.05        0.00         +0.04          none      none   48.81 mW screened                   power
                       release 1.2's tree
   rfix-cts-p2         clock tree, gates and   +0.04        0.00         +0.05          none      none   50.11 mW screened; floor in front   power
                       rfix16's method                                                                   of 2,406 registers
   rfix-cts-p3         clock tree, late nets   +0.06        0.00         +0.04          none      none   46.20 mW screened                   power
   rfix-cts-p4         clock tree, buf_4       +0.11        0.00         +0.04          none      none   41.16 mW screened                   power
                       leaves, dummy loads
   rfix-cts-p5         clock tree, no late     +0.08        0.00         +0.04          none      none   40.42 mW screened                   power
                       nets
   rfix-cts-p6         clock tree, release     +0.05        0.00         +0.04          none      none   40.15 mW screened                   power
                       flow with select gates
   rfix16-cts-p1       clock tree, gates and   +0.33        0.00         +0.04          none      none   62.34 mW screened; floor in front   power
                       rfix16's method                                                                   of 4,608 registers
   rfix16-cts-p2       clock tree, late nets   +0.34        0.00         +0.04          none      none   54.91 mW screened                   power
   rfix16-cts-p3       clock tree, no late     +0.30        0.00         +0.04          none      none   49.85 mW screened                   power
                       nets
   rfix16-cts-p4       clock tree, release     +0.34        0.00         +0.04          none      none   48.14 mW screened                   power
                       flow with select gates
   route-13            detailed routing,       not timed    not timed    not timed      0         not    462 router violations left; pins    power
                       stopped                                                                    run    moved by the pin placer
   rfix16-route-9      GDS, stopped            not timed    not timed    not timed      0         not    pins moved by the pin placer;       power
                                                                                                  run    router violations 0
   rfix16-cts-p5       clock tree, release     +0.31        0.00         +0.04          none      none   reset synchronizer 1.2 ns early;    power
                       flow, stopped                                                                     spread 1.35 ns after the tree
   route-14            GDS, sign-off, stopped  +0.143       0.00         +0.040         0         not    electrical failed: fanout 32 at     power
                       in own checks           (flow)                    (flow)                   run    two gated clock roots
   rfix16-route-10     GDS, sign-off, stopped  +0.289       0.00         +0.005         0         not    every check reached passed; power   power
                       before DRC              (flow)                    (flow)                   run    50.86 mW
   route-15            GDS, make signoff       +0.142       0.00         +0.040         0         1      40.97 mW; 1802.88 x 1202.04 um,     power
                                                                                                         51.3%; M2.b marker
   rfix16-route-11     GDS, make signoff       +0.282       0.00         +0.030         0         0      50.87 mW; 1888.32 x 1258.74 um,     power
                                                                                                         50.9%
   reroute-1           route-15 with one net   +0.143       0.00         +0.041         0         0      ``u_butterfly._01406_`` on its      eco
                       routed again, sign-off                                                            tracks; timing, LVS and DRC only
                       timing, LVS and DRC
   route-16            GDS, make signoff,      +0.143       0.00         +0.041         0         0      40.97 mW; 1802.88 x 1202.04 um,     release
                       release 1.3                                                                       51.3%
   rfix16-route-12     GDS, make signoff,      +0.282       0.00         +0.030         0         0      50.87 mW; 1888.32 x 1258.74 um,     release
                       release 1.3                                                                       50.9%
   ==================  ======================  ===========  ===========  =============  ========  =====  ==================================  ========

Route-13 and rfix16-route-9 were the first release run of 1.3. It was
stopped because the pin placer had moved 179 of ``rfix``'s signal pins and
168 of ``rfix16``'s from their released positions, and because ``rfix``'s
detailed routing converged slowly with the register file's select gates.
The second release run was stopped after the tree (rfix16-cts-p5), where a
late net moved onto a delay chain had left the core reset synchronizer
1.2 ns ahead of the other registers. The third (route-14 and
rfix16-route-10) reached sign-off at both levels and was stopped once the
fix of ``rfix``'s electrical miss was committed. Its slack and hold are
the flow's after the ECO stage's last round. Route-15 and rfix16-route-11
are the fourth release run, with sign-off's slack at the slow corner, hold
at the fast corner and utilization over the whole core. Trial reroute-1
routed route-15's marked net again (run record of the timing ECO,
Section 8). Route-16 and rfix16-route-12 are the release run of 1.3, from
commit c9db94c: their routed databases equal route-15's and
rfix16-route-11's byte for byte, and the ECO stage of route-16 routed the
marked net again.

5 Rebuild of 1.3
================

The table lists the build of all four levels from commit c360243, which
changes only the comment on the ring's status hold register and the
crossing's reason in the sign-off configurations against release 1.3
(run record of the ring status copy across a core reset). Slack, hold and
DRC are sign-off's.

.. table:: Rebuild of release 1.3

   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ==========
   Run              Stage reached           WNS (ns)     TNS (ns)     Hold (ns)      Overflow  DRC    Area                                Record
   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ==========
   route-17         GDS, make signoff       +0.143       0.00         +0.041         0         0      40.97 mW; 1802.88 x 1202.04 um,     ring_reset
                                                                                                      51.3%
   rfix16-route-13  GDS, make signoff       +0.282       0.00         +0.030         0         0      50.87 mW; 1888.32 x 1258.74 um,     ring_reset
                                                                                                      50.9%
   rfix-eco1-6      GDS, make signoff       +0.143       0.00         +0.041         0         0      no cell changed; 4 nets rerouted    ring_reset
   rfix16-eco1-6    GDS, make signoff       +0.282       0.00         +0.030         0         0      no cell changed; 4 nets rerouted    ring_reset
   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ==========

Sign-off's ``--record`` wrote the same rows of all four levels in
``runs/signoff.csv`` as the release run of 1.3, byte for byte.

6 Rebuild with the updated bench
================================

The table lists the build of all four levels from commit c5696ce, whose
flow inputs equal commit c360243's and whose top-level bench holds
``rst_n`` over at least three ``ring_clk`` edges in every core reset and at
power-up (run record of the ring status copy across a core reset,
Section 6). Slack, hold, DRC and power are sign-off's.

.. table:: Rebuild with the updated bench

   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ==========
   Run              Stage reached           WNS (ns)     TNS (ns)     Hold (ns)      Overflow  DRC    Area                                Record
   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ==========
   route-18         GDS, make signoff       +0.143       0.00         +0.041         0         0      40.97 mW; 1802.88 x 1202.04 um,     ring_reset
                                                                                                      51.3%
   rfix16-route-14  GDS, make signoff       +0.282       0.00         +0.030         0         0      50.87 mW; 1888.32 x 1258.74 um,     ring_reset
                                                                                                      50.9%
   rfix-eco1-7      GDS, make signoff       +0.143       0.00         +0.041         0         0      40.36 mW; no cell changed; 4 nets   ring_reset
                                                                                                      rerouted
   rfix16-eco1-7    GDS, make signoff       +0.282       0.00         +0.030         0         0      49.63 mW; no cell changed; 4 nets   ring_reset
                                                                                                      rerouted
   ===============  ======================  ===========  ===========  =============  ========  =====  ==================================  ==========

Sign-off's ``--record`` wrote the rows of Section 5 again, but for the
workload power of ``rfix16``, ``rfix_eco1`` and ``rfix16_eco1``: 50.8682,
40.3565 and 49.6328 mW in place of 50.8683, 40.3566 and 49.6329 mW.
