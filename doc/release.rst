..
   ----------------------------------------------------------------------------
   release.rst
   Release note of rfix 1.0
   ----------------------------------------------------------------------------

======================
rfix 1.0 release note
======================

1 Release
=========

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

2 Contents
==========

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

3 Figures
=========

The figures of route-9 are given in the README's table of targets and in
``runs/signoff.csv``, which sign-off wrote with ``--record``. The main ones
are setup slack +0.079 ns at the slow corner, hold slack +0.034 ns at the
fast corner, no slew, capacitance or fanout pin over its limit, 0 DRC
markers, LVS clean, 0.048% static IR drop, 54.5 mW on the workload at the
typical corner, and 384.00 cycles per record.

4 Open items
============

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

5 Rebuilding the views
======================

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
