..
   ----------------------------------------------------------------------------
   eco1_bench.rst
   Testbench and vectors of ECO 1 on the patched copy
   ----------------------------------------------------------------------------

===========================
ECO 1 testbench and vectors
===========================

1 Patch
=======

ECO 1 changes the configuration that the core reset loads from ``0x70A0`` to
``0x60A0``. Excision is off until the host writes a configuration, while
``K``, ``neighbour`` and ``frame`` keep their defaults and flags are still
counted. The frozen tree is not touched. Every change to RTL, model,
testbench and vectors is held in ``eco/eco1/eco1.patch``, which ``make
eco1-src`` applies without fuzz to the copy in ``build/eco1/src``. The files
that it changes are listed below.

.. table:: Files changed by the patch

   ==================================  ==============================================================
   File                                Change
   ==================================  ==============================================================
   ``rtl/rfix_config_ring.sv``         ``DEFAULT_CONFIG`` is ``15'h60A0``, the only RTL change
   ``model/stream.py``                 ``DEFAULT_CONFIG`` is ``0x60A0``
   ``tb/rfix_tb.sv``                   new default and the checks of Section 2
   ``tb/io/tb_config_ring.sv``         new default
   ``tb/nostall/rfix_nostall_tb.sv``   compares with the case's records under ``0x60A0``
   ``tests/cases/cases.toml``          ``config`` runs under ``0x60A0`` and ``0x5060``, and
                                       ``workload`` gains ``0x60A0`` as its second configuration
   ``tests/cases/README.rst``          case table and the no-stall convention
   vectors                             ``config/info.hex``, ``config/records.hex``,
                                       ``workload/info.hex`` and the new ``workload/records_alt.hex``
   ==================================  ==============================================================

The vectors were written by ``python3 -m model vectors write`` in a scratch
tree, and only the four files above differ from release 1.1. The ``config``
case required a frame-masked dwell under its first configuration, which
cannot occur with excision off, so it now requires 20 flagged dwells under
``0x60A0`` (it has 23 of 24). Its second configuration ``0x5060`` enables
excision with another ``K`` and still gives 9 frame-masked dwells. The
workload case keeps ``0x70A0``, which the workload and stall runs now write
over the ring before the first beat, so the throughput run still excises.
The no-stall simulation makes no ring update, so it reads the workload's
second set of records.

2 Tests of the new default
==========================

The bench still has twelve runs. A record taken while no capture has
happened since the core reset must equal the model's record under
``0x60A0``, and must keep all 128 cells with ``frame_masked`` clear. This
holds in every run. The runs that exercise the default are listed below.

.. table:: Runs that test the reset default

   ================  ===========================================================================
   Run               Added test
   ================  ===========================================================================
   ``reset_core``    After each of the first two core resets, taken mid-traffic while ``0x5060``
                     excises, a flagged record must pass under the default. After the first,
                     traffic is drained and the status is read over the ring by two writes of
                     ``0x60A0``. The sticky ``flagged`` bit must read 1 and the record count
                     must equal the records since the reset.
   ``reset_ring``    A ring reset alone comes before the first write. The default must stay in
                     use, without a capture, until a flagged record has passed under it.
   ``reset_both``    At the start (scan flush, then both resets) and after each of the 48 rounds
                     of both resets, a flagged record must pass under the default before the
                     next write.
   ================  ===========================================================================

These three runs also end with a count check. At least one flagged record
must have passed under the default, and at least one capture of ``0x5060``
made while the default was in use must have kept fewer than 128 cells in its
first tile. That tile must carry ``new_config`` and match the model under the
written word, as before. The counts printed by the runs of
``build/signoff/rfix_eco1-function`` are given below.

.. table:: Reset default in the reset runs (rfix_eco1)

   ================  ===================  ===============  =============================
   Run               Records at default   Of them flagged  Excised first tiles after it
   ================  ===================  ===============  =============================
   ``reset_core``    88                   84               49
   ``reset_ring``    3                    2                1
   ``reset_both``    154                  147              49
   ================  ===================  ===============  =============================

3 Function figures
==================

Both ECO levels were run with ``make eco1-function LEVEL=... JOBS=4``. The
base level ``rfix`` was run with the checks of ``make function`` on the
frozen tree to show that nothing there moved.

.. table:: Bench, coverage and mutants

   ===============  ========================================  =========  =======  ==================  ==================  ==========  ===========
   Level            Run folder                                Runs       Sim.     Lines               Branches            Mutants     Control
   ===============  ========================================  =========  =======  ==================  ==================  ==========  ===========
   ``rfix_eco1``    ``build/signoff/rfix_eco1-function``      12 of 12   3.46 s   98.775 % (806/816)  98.131 % (315/321)  26 of 30    19 of 20
   ``rfix16_eco1``  ``build/signoff/rfix16_eco1-function``    12 of 12   2.39 s   99.015 % (804/812)  98.418 % (311/316)  26 of 30    18 of 20
   ``rfix``         ``build/signoff/h_rfix-function``         12 of 12   3.13 s   98.775 % (806/816)  98.131 % (315/321)  26 of 30    19 of 20
   ===============  ========================================  =========  =======  ==================  ==================  ==========  ===========

The simulation column is the time of all twelve runs together, against a
limit of 40 s. The survivors are the same as in the function runs of
release 1.1 at each base level (3, 12, 21, 28 and 109 at ``rfix_eco1``, and
3, 12, 20, 28, 94 and 110 at ``rfix16_eco1``). The run record "Mutation
survivors of the top-level testbench" traces those of ``rfix``. No mutant of
the draw touches the reset value of ``pending``, so no survivor needed a new
test.

On the copy, ``make model-check schedule-check vectors-check fft-bench
unit-benches`` passed, and the no-stall simulation on the copy's RTL checked
48 of 48 records with ``NOSTALL PASS`` and gave ``NOSTALL FAIL`` on its
damaged sequencer. ``make eco1-vectors-check`` passed. ``make
eco1-src-damaged`` changes one context line in the hunk of
``rtl/rfix_config_ring.sv``, and the apply step then stops with
``Hunk #1 FAILED at 29`` and ``eco1-src: build/eco1/cases/damaged.patch does
not apply``.

4 Release netlist
=================

The patched bench must fail on release 1.1, where excision is on after
reset. Gate simulation of the release's synthesized netlists was run with
the ECO configurations:

.. code-block:: sh

   signoff run signoff/rfix_eco1.toml --only design,bench,gatesim -D synth=build/flow -j 4 --out build/signoff/h_release_netlist
   signoff run signoff/rfix16_eco1.toml --only design,bench,gatesim -D synth=build/flow16 -j 4 --out build/signoff/h_release_netlist16

At both levels ``reset_core``, ``reset_ring`` and ``reset_both`` fail from
all four starts (three random and all ones), and the other nine runs pass.
The runs ``config_mid`` and ``config_reset`` take no record under the default
before their first write, and the remaining runs write their configuration
first. The ``rfix`` logs print:

.. code-block:: text

   reset_core  ERROR 24465910 ns: dwell 7: record mismatch under configuration 0x60a0
                 received 9f174073000000b2ffffffaf000005e7
                 expected 9f174080ffffff9e000000fd000009b1
               ERROR 24465910 ns: dwell 7: record under the reset default keeps 115 cells, frame_masked 0
               BENCH FAIL (5 errors in run reset_core)
   reset_ring  ERROR 11312471 ns: dwell 1: record under the reset default keeps 125 cells, frame_masked 0
               586 records checked, 4 errors, 1886.7 us simulated
               BENCH FAIL
   reset_both  ERROR 65097422 ns: dwell 1: record under the reset default keeps 125 cells, frame_masked 0
               BENCH FAIL (5 errors in run reset_both)

The final netlist of the release was not simulated. The ECO configuration
reads it from the ``eco1`` variant, and at ``rfix`` gatesim reported
``files.odb: there is no file
build/flow/results/ihp-sg13g2/rfix/eco1/6_final.odb``. At ``rfix16`` that
variant already held a database of the layout ECO, which is not a release
netlist, so its result is not counted here.

5 Not run
=========

Gate simulation of the ECO levels' own netlists, equivalence and the layout
checks were not part of this record. They ran in the release run of 1.2 and
passed (run record of ECO 1, Section 4). When this record was made,
``eco/`` was not yet tracked, so the copy lacked ``eco/eco1/eco1.mk`` and
the make targets in the copy were run with ``-I`` pointing at the checkout.
The release run's copy holds ``eco/`` itself.
