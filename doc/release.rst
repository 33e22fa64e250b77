..
   ----------------------------------------------------------------------------
   release.rst
   Release notes of rfix and rfix16
   ----------------------------------------------------------------------------

===========================
rfix release notes
===========================

1 Changes after release 1.3
===========================

The block and its views are those of release 1.3. The specification now
gives the core reset a minimum length of 4 ``clk`` cycles and 3
``ring_clk`` cycles (Section 8.2), where release 1.3 and earlier gave
4 ``clk`` cycles. ``rst_n`` must span three rising ``ring_clk`` edges, so a
chip whose reset controller drives a shorter core reset must lengthen it.
No RTL, constraint or flow setting changed apart from a comment. The
top-level bench holds ``rst_n`` over at least three rising ``ring_clk``
edges in every core reset and at power-up, so sign-off runs each core
reset at the minimum length on the RTL and both netlists of every level.
``make signoff`` from commit c5696ce in a fresh clone built all four
levels again with SIGNOFF PASS and the figures of release 1.3, but for
the workload power of ``rfix16``, ``rfix_eco1`` and ``rfix16_eco1``, each
0.0001 mW lower (50.8682, 40.3565 and 49.6328 mW), the same figures when
rounded (route-18, rfix16-route-14, rfix-eco1-7 and rfix16-eco1-7,
``runs/ring_reset.rst``). The release bars passed at all four levels on
that build, and ``make views`` read back their views.

The documents also state the following, which release 1.3 left open.

- The ring's ``records``, ``malformed``, ``saturated`` and ``flagged`` bits
  count records taken at the record port.
- Record status bit 5 (``frame_masked``) is 0 with excision disabled.
- One more sample can be accepted after a short dwell's ``tlast`` before
  the padding starts.
- ``scan_en`` must be held low with ``scan_mode`` in normal use.
- ``ring_rst_n`` also clears the ring's status register.

2 Release 1.3
=============

2.1 Release
-----------

Release 1.3 holds the four levels of release 1.2 with their workload power
lowered by more than 10%, at the same function, clock, outlines and pins:
``rfix`` at 40.97 mW against 54.43 mW, ``rfix16`` at 50.87 mW against
62.26 mW, ``rfix_eco1`` at 40.36 mW against 53.78 mW and ``rfix16_eco1``
at 49.63 mW against 60.99 mW, by sign-off's power check on the workload at
the typical corner. The targets were 48.98 mW for ``rfix`` and
``rfix_eco1`` and 56.03 mW for ``rfix16`` and ``rfix16_eco1``, and each
level's sign-off configuration holds its bound as a goal. ``rfix_eco1``
and ``rfix16_eco1`` were made again by the ECO 1 script on the new final
databases. The views of every level keep release 1.2's pin table and
outline, so they drop into the same slot.

The release commit is the commit whose message begins "Release 1.3". The
flow inputs of the release are those of commit c9db94c, which the release
run built. Later commits up to the release commit change documents, run
records, pictures and ``runs/signoff.csv`` only, and none of them is an
input of the flow. The release run's clone was not edited while it ran.
Release 1.2 stays buildable from its own commit (793dcf4), as releases 1.1
and 1.0 do from the commits whose messages begin "Release 1.1" and
"Release 1.0".

.. table:: Runs of release 1.3

   ====================================  ==========================================  ==============
   Run                                   Command                                     Duration
   ====================================  ==========================================  ==============
   route-16, rfix16-route-12,            ``make signoff`` with                       2 h 50 min
   rfix-eco1-5 and rfix16-eco1-5         ``LEVEL_CORES=7 SIGNOFF_FLAGS=--record``,
                                         two lanes side by side, seven threads each
   release bars of the ECO levels        ``signoff run`` with ``--release -j 7`` on  12 min
                                         ``signoff/LEVEL_eco1.toml``, side by side
   release bars of the base levels       the same on ``signoff/LEVEL.toml``          11 min
   ``make views``                        all four levels, read back                  35 s
   ====================================  ==========================================  ==============

The release bars and the views ran on the same build folder after ``make
signoff``. Every run gave SIGNOFF PASS, every one of the project's own
checks passed at all four levels, and ``make views`` read back the views
of all four (``runs/release.rst``).

2.2 Changes since 1.2
---------------------

The changes since release 1.2 are listed below. Each answers a line of the
power breakdown, a finding of the design review (P1 to P7) or a failing
check, and the run records give its figures.

.. table:: Changes since release 1.2

   ==========================================  ===============================================  =============================
   Change                                      Reason                                           Record
   ==========================================  ===============================================  =============================
   14 clock gates through ``rfix_clock_gate``  753 free-running registers held on most          power, Sections 1 and 2
   on the load enables of the record buffer,   cycles, about 9.5 uW each; the load enables
   ``m_axis_tdata``, the input buffer's        stay on the registers (P1)
   staging, dwell and tag registers and the
   five SRAM read registers
   ``rfix``'s clock tree by ``rfix16``'s       ``rfix``'s skew of 0.418 ns against about        power, Section 3
   method of release 1.1                       0.4 ns
   ``sg13g2_buf_4`` leaves and floor buffers,  the free-running tree took 20 mW at both         power, Section 3
   no dummy loads, late free-running nets      levels; each kept by the screen after the
   moved up the tree before the skew floor     clock tree (P4)
   Clock nets over the fanout limit split      a net whose name held brackets was left          run table, Section 4
   through odb objects, with a check that      whole (fanout 32, route-14)
   none is left
   Pins placed from release 1.2's positions    the pin placer moved 179 pins of ``rfix``        run table, Section 4
   (``flow/levels/LEVEL_pins.tcl``); own       and 168 of ``rfix16`` (route-13,
   check of the views' pin table               rfix16-route-9)
   ECO stage routes ``rfix``'s net             a 5 nm off-track leg broke M2.b in route-15,     timing ECO, Section 8
   ``u_butterfly._01406_`` again               a rule that the router does not check
   Proof of each level's netlist against       same function as release 1.2 (P2, P3); it        design review, P2 and P3
   release 1.2's (``make release-equiv``)      replaces ``rfix-unchanged``
   with damaged and gated cases
   Power screen after the clock tree           fixes judged before a full run (P4)              power, Section 3
   (``make power-screen``) and the breakdown
   script
   ``power_mw`` goals in the four sign-off     the targets of the release (P6, P7)              this note
   configurations; ECO 1 queries on the
   floorplan database in CI; floorplan check
   on the legalized placement
   ==========================================  ===============================================  =============================

The RTL of 1.3 differs from 1.2's by the gates and the units' ``scan_en``
ports. ``u_config_ring`` and the register file are unchanged (P5), and
both default mutant draws gave 26 of 30 again, with release 1.2's
survivors and no new one.

2.3 Figures
-----------

The figures of all four levels, with power before and after by group, are
given in the README's table of targets and in ``runs/signoff.csv``, which
sign-off wrote with ``--record`` in the release run (``runs/release.rst``).

2.4 Open items
--------------

Nothing is listed as pending. The points that stay open without a failing
check are listed in the README's status section: the five late
free-running clock nets of ``rfix16`` that found no tap, least SRAM leads
of 0.447 ns (``rfix``) and 0.463 ns (``rfix16``) against about 0.5 ns, the
netlist-bound list of nets that the ECO stage routes again, one compare
point of ``rtl`` on random cycles, the surviving mutants, no metal or
active fill, the kit's extra DRC rules not run, and views not yet read by
a chip-level flow.

2.5 Rebuilding the views
------------------------

Every view of the four levels is rebuilt from a clone at the release commit
with the IHP SG13G2 kit and the tools that the README names:

.. code-block:: sh

   git clone REPOSITORY rfix && cd rfix
   git checkout $(git log --format=%H --grep='^Release 1.3' -1)
   make signoff          # four levels: flow to GDS, ECO stage, ECO 1, views, sign-off, own checks

The views are then in ``build/flow/views/`` (``rfix``),
``build/flow16/views/`` (``rfix16``), ``build/flow/views_eco1/``
(``rfix_eco1``) and ``build/flow16/views_eco1/`` (``rfix16_eco1``), with
the same file names. A finished build gives the views of all four levels
alone, read back, with ``make views``.

3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 holds four levels signed off from one commit: ``rfix`` and
``rfix16`` as in release 1.1, and the ECO 1 levels ``rfix_eco1`` and
``rfix16_eco1``, made by a metal-only ECO on their final databases. The ECO
levels differ from their base levels only in the configuration that the core
reset restores, ``0x60A0`` with excision off in place of ``0x70A0``
(specification, Section 10). Each ECO level is an alternative view for the
same slot as its base level, and its abstract equals the base level's.

The release commit is the commit whose message begins "Release 1.2". The
flow inputs of the release are those of commit 94533c8, which the release
run built. Later commits up to the release commit change documents, run
records, pictures, the picture script and ``runs/signoff.csv`` only, and
none of them is an input of the flow. The release run's clone was not
edited while it ran.

.. table:: Runs of release 1.2

   ====================================  ==========================================  ==============
   Run                                   Command                                     Duration
   ====================================  ==========================================  ==============
   route-12, rfix16-route-8,             ``make signoff`` with                       2 h 15 min
   rfix-eco1-3 and rfix16-eco1-3         ``LEVEL_CORES=7 SIGNOFF_FLAGS=--record``,
                                         two lanes side by side, seven threads each
   release bars of the ECO levels        ``signoff run`` with ``--release -j 7`` on  11 min
                                         ``signoff/LEVEL_eco1.toml``, side by side
   release bars of the base levels       the same on ``signoff/LEVEL.toml``          10 min
   ====================================  ==========================================  ==============

The release bars ran on the same build folder after ``make signoff``. Every
run gave SIGNOFF PASS, every one of the project's own checks passed at all
four levels, and ``make views`` read back the views of all four
(``runs/release.rst``).

3.2 Changes since 1.1
---------------------

The RTL, the flow settings and the scripts that build ``rfix`` and
``rfix16`` did not change, and the release run rebuilt their routed and
final databases byte for byte. The changes are listed below.

.. table:: Changes since release 1.1

   ==========================================  ===============================================  =============================
   Change                                      Reason                                           Record
   ==========================================  ===============================================  =============================
   ECO 1 patch of the reset default, its       excision off until the host has set ``K``        ECO 1 bench
   bench tests and vectors, applied to a copy
   Design JSONs and sign-off configurations    sign-off resolves paths from the project's       ECO 1 bench, ECO 1
   of the ECO levels, with a frozen table,     root, and a metal-only change must keep every
   cell goals, a rerouted-net bound and a      cell
   fault
   Metal-only ECO script with held routing     routing on the whole database moved 153 nets     ECO 1
   of the three changed nets                   at ``rfix16`` and broke an antenna rule at
                                               ``rfix``
   ``make signoff`` in two lanes of a base     four levels from one clean checkout              this record
   level and its ECO level; ``make views``
   for all four levels
   ==========================================  ===============================================  =============================

3.3 Figures
-----------

The figures of all four levels are given in the README's table of targets
and in ``runs/signoff.csv``, which sign-off wrote with ``--record`` in the
release run (``runs/release.rst``).

3.4 Open items
--------------

Nothing is listed as pending. The points that stay open without a failing
check are those of release 1.1, which hold for the ECO levels as for their
base levels, and are listed in the README's status section.

3.5 Rebuilding the views
------------------------

Every view of the four levels is rebuilt from a clone at the release commit
with the IHP SG13G2 kit and the tools that the README names:

.. code-block:: sh

   git clone REPOSITORY rfix && cd rfix
   git checkout $(git log --format=%H --grep='^Release 1.2' -1)
   make signoff          # four levels: flow to GDS, ECO stage, ECO 1, views, sign-off, own checks

The views are then in ``build/flow/views/`` (``rfix``),
``build/flow16/views/`` (``rfix16``), ``build/flow/views_eco1/``
(``rfix_eco1``) and ``build/flow16/views_eco1/`` (``rfix16_eco1``), with
the same file names. A finished build gives the views of all four levels
alone, read back, with ``make views``.

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 holds both levels of the block, signed off from one commit:
``rfix`` at one lane (13 of 16 channels, one record per 384 cycles) at its
frozen outline of 1802.88 x 1202.04 um, and ``rfix16`` at two lanes (16 of
16 channels, one record per 256 cycles) at its frozen outline of 1888.32 x
1258.74 um. Both views carry the cell name ``rfix`` and are alternatives for
one slot (integration notes, Section 1).

The release commit is the commit whose message begins "Release 1.1". The
flow inputs of the release are those of commit 4b87b9b, which the release
run built. Later commits up to the release commit change documents, run
records and ``runs/signoff.csv`` only, and none of them is an input of the
flow. The release run's clone was not edited while it ran.

.. table:: Runs of release 1.1

   ====================================  ==========================================  ==============
   Run                                   Command                                     Duration
   ====================================  ==========================================  ==============
   route-11 and rfix16-route-7           ``make signoff LEVEL_CORES=7                1 h 43 min
                                         SIGNOFF_FLAGS=--record``, both levels side
                                         by side, seven threads each
   release bars of both levels           ``signoff run signoff/LEVEL.toml            10 min
                                         --release -j 7``, side by side
   ====================================  ==========================================  ==============

The release bars ran side by side on the same build folder after ``make
signoff``. Every run gave SIGNOFF PASS, and every one of the project's own
checks passed at both levels (``runs/release.rst``).

4.2 Changes since 1.0
---------------------

The changes since release 1.0 are listed below. Each came from a failing
check or a report, and the run records give its figures.

.. table:: Changes since release 1.0

   ==========================================  ===============================================  =============================
   Change                                      Reason                                           Record
   ==========================================  ===============================================  =============================
   Level ``rfix16`` with its own design JSON,  the two-lane derivative for all 16 channels      rfix16 trial, rfix16 flow,
   sign-off configuration, limits and level                                                     rfix16 first full pass
   settings; ``LANES`` by the define
   ``RFIX_LANES``, 1 by default
   Accumulator ties bin bit 0 low at two       three flip-flops held a constant and the         rfix16 register differences
   lanes                                       ``rtl`` check's random runs failed               from RTL
   ECO stage keeps a round that gains hold     it discarded its own hold repair, and            rfix16 hold at the fast
   slack while hold misses                     rfix16 missed hold by 13 ps                      corner
   Rows cut beneath an SRAM pin edge for       two NW.b1 markers under pair A at rfix16's       rfix16 pass at the frozen
   well spacing                                frozen outline                                   outline
   rfix16's tree on a fitted clock wire,       skew of 0.574 ns and SRAM leads of 0.24 ns       rfix16 clock tree
   skew floor at 0.32 ns, measured SRAM taps   at the frozen outline
   ``make views`` for both levels, region      hand-off of both levels, closing report
   density report                              figures
   ==========================================  ===============================================  =============================

The accumulator change leaves ``rfix``'s synthesized netlist equivalent to
release 1.0's, which ``make rfix-unchanged`` proved in CI up to release 1.2, but not equal in
structure (50,049 cells against 49,951). ``rfix`` was therefore built and
signed off again in route-11, with setup slack +0.404 ns and hold slack
+0.010 ns against route-9's +0.079 ns and +0.034 ns. The other changes are
held to ``rfix16`` by its level settings or leave ``rfix``'s flow unchanged.

4.3 Figures
-----------

The figures of both levels are given in the README's table of targets and
in ``runs/signoff.csv``, which sign-off wrote with ``--record`` in the
release run.

4.4 Open items
--------------

Nothing is listed as pending. The points that stay open without a failing
check are listed in the README's status section: ``rfix``'s skew of 0.418 ns
against the plan's 0.4 ns, SRAM leads below 0.5 ns by up to 0.09 ns, one
compare point of ``rtl`` on random cycles, the surviving mutants, no metal
or active fill, the kit's extra DRC rules not run, and views not yet read
by a chip-level flow.

4.5 Rebuilding the views
------------------------

Every view of both levels is rebuilt from a clone at the release commit with
the IHP SG13G2 kit and the tools that the README names:

.. code-block:: sh

   git clone REPOSITORY rfix && cd rfix
   git checkout $(git log --format=%H --grep='^Release 1.1' -1)
   make signoff          # both levels: flow to GDS, ECO stage, views, sign-off, own checks

The views are then in ``build/flow/views/`` for ``rfix`` and
``build/flow16/views/`` for ``rfix16``, with the same file names. A
finished build gives the views of both levels alone, read back, with
``make views``.

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 of ``rfix`` is the block hardened flat on IHP SG13G2 at
120 MHz, with ``LANES = 1``, at the frozen outline of 1802.88 x 1202.04 um.
The release commit is 4652fe0de4ef0253e98b9b2a89caf604692adb09, whose
message begins "Release 1.0". The flow inputs of the release are those of
commit 21afb9d, which run route-9 built with ``make signoff`` from a fresh
clone in an empty build folder. Later commits up to the release commit
change documents, run records, the list of open items, the names that the
no-stall simulation watches in a netlist, and the size and risk report
scripts. None of them is an input of the flow.

Route-9's clone was edited while the run went on. Pending rows were removed
from ``signoff/pending``, and the no-stall simulation's list of watched
names was renamed before its netlist runs. The run therefore does not come
from one commit alone. Runs of record after release 1.0 start from one
commit and are not edited, and a changed input starts a new run.

Route-9 gave SIGNOFF PASS with every one of the project's own checks
passing, in 2 hours 22 minutes on six threads. ``signoff run
signoff/rfix.toml --release`` on its build folder then gave SIGNOFF PASS
(30 checks passed, 824 s), with the same figures (``runs/release.rst``).

5.2 Contents
------------

The release contains the items listed in the table below. The views are
built, never committed.

.. table:: Contents of the release

   ================================  ===============================================================
   Item                              Where
   ================================  ===============================================================
   RTL                               ``rtl/``, one module per file, top ``rfix``
   Reference model and vectors       ``model/``, ``tests/cases/``
   Testbenches                       ``tb/``: top level, FFT engine, units, reset, scan, no-stall
   Constraints by mode               ``flow/rfix_func.sdc``, ``flow/rfix_shift.sdc``,
                                     ``flow/rfix_views.sdc`` for the Liberty views
   Flow                              ``flow/``: settings, hooks, floorplan generator, register file
                                     placement plan, ECO stage
   Sign-off configuration            ``signoff/``: configuration, the specification's limits,
                                     open items
   Documents                         specification, interface, floorplan, design review, FFT
                                     schedule, closing report, integration notes
   Run records                       ``runs/``
   Hand-off views (built)            GDS, abstract LEF, Liberty at the slow and fast corners,
                                     netlists, SPEF at both corners, SDC of each mode
   ================================  ===============================================================

5.3 Figures
-----------

The figures of route-9 are given in the README's table of targets and in
``runs/signoff.csv``, which sign-off wrote with ``--record``. The main ones
are setup slack +0.079 ns at the slow corner, hold slack +0.034 ns at the
fast corner, no slew, capacitance or fanout pin over its limit, 0 DRC
markers, LVS clean, 0.048% static IR drop, 54.5 mW on the workload at the
typical corner, and 384.00 cycles per record.

5.4 Open items
--------------

Nothing is listed as pending. The points below stay open without a failing
check:

- Clock skew on ``clk`` is 0.464 ns at the slow corner, against 0.380 ns
  before the register file's placement plan.
- One compare point of the ``rtl`` check rests on random cycles.
- Five mutants survive the default draw, none visible at the ports.
- The block has no metal or active fill. The chip fills inside its seal ring.
- The kit's extra DRC rules were not run in the release run.
- The views have not yet been read by a chip-level flow.
- The two-lane build (16 channels) was not hardened. The release serves 13
  of the 16 channels at 384 cycles per record.

5.5 Rebuilding the views
------------------------

Every view is rebuilt from a clone at the release commit with the IHP
SG13G2 kit and the tools that the README names:

.. code-block:: sh

   git clone REPOSITORY rfix && cd rfix && git checkout 4652fe0de4ef0253e98b9b2a89caf604692adb09
   make signoff          # flow to GDS, ECO stage, views, sign-off, own checks
   make views-check      # read-back of the views against the RTL's ports

The views are then in ``build/flow/views/``: ``rfix.gds``, ``rfix.lef``,
``rfix_slow_1p08V_125C.lib``, ``rfix_fast_1p32V_m40C.lib``, ``rfix.v``
(with physical cells), ``rfix_logic.v``, ``rfix_slow_1p08V_125C.spef``,
``rfix_fast_1p32V_m40C.spef`` and the SDC of each mode in ``sdc/``. A
finished build folder gives the views alone with ``make views``.
