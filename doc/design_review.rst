..
   ----------------------------------------------------------------------------
   design_review.rst
   Findings of the plan review and their coverage
   ----------------------------------------------------------------------------

=====================
rfix design review
=====================

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below is a failing case worked through the plan, with its fix and
the test or run that covers it. Serious findings would have broken the
function or the sign-off targets, minor ones an edge case or a budget. The
second part lists the cases of a later reading of the plan.

1 Findings
==========

The table gives each finding of the first review.

.. table:: Findings of the plan review

   ===  ========  ====================================================  ==================================================  ======================================================
   Id   Severity  Failing case                                          Fix                                                 Covered by
   ===  ========  ====================================================  ==================================================  ======================================================
   R1   serious   A natural-order drain needs address 8 for 65          Drain in load order; the model generates the table  model schedule check; FFT bench (issue count and
                  cycles, so the next frame overwrites it.              and checks RAW distances and lifetimes.             read-after-write); bench workload, bit-exact
   R2   serious   Strong clutter overflows the 32-bit record fields.    Power carries bits 38:7 of S*128/n, lag one more    bench run clutter, bit-exact with flags
                                                                        bit; rounding and saturation with a flag.
   R3   serious   A registered ``m_axis_tready`` presents each record   ``m_axis_tready`` enables the output register.      bench runs backpressure_one and backpressure_random
                  twice.
   R4   serious   A toggle crossing gives a one-sided reset two         Four-phase request and acknowledge, shadow without  bench runs reset_core, reset_ring, reset_both;
                  outcomes.                                             reset, no capture on a ring reset.                  sign-off crossings
   R5   serious   An update in mid-dwell changes K in mid-tile.         The configuration takes effect at the next tile     bench run config_update
                                                                        start.
   R6   serious   The south macro row does not fit a smaller outline.   Input SRAM on the west edge, pair B alone on the    floorplan generator at the trial outline; CI floorplan
                                                                        south edge.                                         check
   R7   serious   An outline sized from synthesis ends near 60%         Size with scan flops and 3,000 tree and repair      CI utilization check; frozen outline from route-4
                  utilization.                                          cells; freeze from the routed design.               (Section 9.1 of the specification)
   R8   serious   SRAM input hold binds at the slow corner.             Hold repaired at both corners; SRAM clocks early.   sign-off slack at both corners (route-7: hold met at
                                                                                                                            every corner); clock report of the SRAM leads
   M1   minor     ``rst_n`` can change a record inside the consumer's   ``m_axis_tdata`` has no reset; delivery of that     bench run reset_core
                  setup window.                                         record is stated as either.
   M2   minor     A shift in the first ``ring_clk`` cycle after         The specification names the first accepting edge.   bench run reset_ring
                  release is lost.
   M3   minor     South pins land on pair B and the input SRAM.         All south pins in the gap west of pair B.           CI pin-side check
   M4   minor     The input SRAM read leaves 0.94 ns, and the stage     Budgets of 0.9 ns and 6.5 ns.                       placed timing at the slow corner
                  budget had no skew term.
   M5   minor     A window delayed by an odd number of cycles puts its  Windows start on the read-slot phase.               FFT bench with odd gaps; bench run gaps
                  loads on write slots.
   ===  ========  ====================================================  ==================================================  ======================================================

2 Later cases
=============

The table gives the cases of the second reading that held for the plan.

.. table:: Cases of the second reading

   ===  ========  ==================================================  ==================================================  =====================================================
   Id   Severity  Failing case                                        Fix                                                 Covered by
   ===  ========  ==================================================  ==================================================  =====================================================
   C1   serious   An update that arrives while a request is pending   The shadow loads only while the request and the     bench run config_reset; interface table of meeting
                  rewrites the shadow, so the pending register can    synchronized acknowledge are low. Any other update  requests
                  take a mixture, or the update is lost.              is refused and ``busy`` reports it.
   C2   serious   A delayed window lets a load in flight overwrite a  Every address is drained by the end of the window   model schedule check with gaps of 0 to 40 cycles; FFT
                  bin that is not yet drained.                        that reads its next sample.                         bench with gaps
   ===  ========  ==================================================  ==================================================  =====================================================

3 Findings of the first full pass
=================================

A reading of the records of route-7, the last run at the frozen outline
before closure, gave three cases that change the plan. The table gives each
with its fix and the run that covers it.

.. table:: Findings of the first full pass

   ===  ========  ==================================================  ==================================================  =====================================================
   Id   Severity  Failing case                                        Fix                                                 Covered by
   ===  ========  ==================================================  ==================================================  =====================================================
   F1   serious   The register file's flops spread over a 1031 x 571  Four copies of each entry's write selects, one per  register file report on the slow-corner extraction
                  um box, and one entry's write select reaches its    nine bits, and a placement plan that sets the       (route-9: box 601 x 578 um, write slack +0.807 ns,
                  36 data multiplexers through seven weak buffers     entries out as rows against the butterfly.          read slack +1.795 ns)
                  (route-7, setup -0.604 ns).
   F2   serious   Both sign-off modes hold ``scan_en`` by case        The shift mode times ``scan_en`` at its 22 ns       sign-off slack of the shift mode (route-7: 4777
                  analysis, so the enable tree to every scan flop     budget against both clocks. The flow times it at    enable endpoints, setup +20.24 ns and hold +0.39 ns
                  and clock gate has no setup or hold check.          the functional period, and its multicycle goes.     at the fast corner)
   F3   minor     The detector fills a tile only after the previous   The detector starts the next full tile in the       workload run of the top-level testbench (384.00
                  one drains, so a record takes 392 cycles, eight     cycle after its last read of the current one.       cycles per record on the RTL)
                  more than the one-lane figure of 384.
   ===  ========  ==================================================  ==================================================  =====================================================

4 Derivative rfix16
===================

The two-lane level ``rfix16`` (Section 1.2 of the specification) was
reviewed with the requirements, the plan and the measured figures of release
1.0. The table gives each finding with its fix and the test or run that
covers it.

.. table:: Findings of the review of rfix16

   ===  ========  ==================================================  ==================================================  =====================================================
   Id   Severity  Failing case                                        Fix                                                 Covered by
   ===  ========  ==================================================  ==================================================  =====================================================
   D1   serious   The locked testbench instantiates ``rfix`` and      The top module stays ``rfix``, and each level       bench runs of rfix16-function (12 of 12); gatesim of
                  overrides no parameter, so a top named ``rfix16``   gives ``LANES`` by the define ``RFIX_LANES``, 1     rfix16-route-5 on both netlists (24 of 24); rfix's
                  does not elaborate, and a forced parameter would    where it is absent.                                 netlist proved equivalent to release 1.0's, and
                  measure another design.                                                                                 route-10 equal to route-9 (run record of rfix
                                                                                                                          unchanged)
   D2   serious   The two-lane size was stated against the wrong      Both counts are stated, and the ceiling bounds      trial synthesis rfix16-synth-1 (54,471 cells) and
                  ceiling: 62,500 placed cells "within" a limit of    synthesized cells at 1.5 times 62,000.              placed trial rfix16-place-2 (63,244 cells), size by
                  62,000 that bounds synthesized cells.                                                                   unit (run record of the rfix16 trial)
   D3   serious   An outline of 1.84 x 1.23 mm gives 53.2% over the   The outline is sized by Section 8's count, first    placed trial rfix16-place-2 (1836.96 x 1224.72 um);
                  whole core but 54.8% over the core less the         from the placed trial, then frozen from the         CI floorplan check; outline frozen from
                  keep-out, the plan's count.                         routed design.                                      rfix16-route-5 at 1888.32 x 1258.74 um (Section
                                                                                                                          9.10.1 of the specification)
   D4   minor     Pair A sits about 275 um west of pair B, so each    Lane regions are found by query from the placed     placed picture of rfix16-place-2; detector lane paths
                  lane's SRAMs overlap by about 140 um, not 280.      macros over each lane's x overlap (141 um).         in its timing report (-0.15 and -0.12 ns)
   D5   minor     The skew budget of about 0.4 ns was already         The budget stays, and the tree is fixed at its      clock report of rfix16-route-7 at the slow corner:
                  missed by ``rfix`` (0.464 ns).                      cause: repeaters every 400 um, clock nets split     0.359 ns (0.332 ns by sign-off), against 0.574 ns
                                                                      to the fanout limit, a clock wire estimate fitted   in rfix16-route-6 before the fitted wire (run
                                                                      to the routed extraction, a skew floor of 0.32 ns   record rfix16 clock tree); rfix's route-11 keeps
                                                                      and measured SRAM taps.                             0.418 ns, listed in the README
   ===  ========  ==================================================  ==================================================  =====================================================

5 ECO 1
=======

ECO 1 (specification, Section 10) was reviewed with the requirements, the
plan, the released project and the sign-off tool's documentation. The table
gives each finding with its fix and the test or run that covers it.

.. table:: Findings of the review of ECO 1

   ===  ========  ==================================================  ==================================================  =====================================================
   Id   Severity  Failing case                                        Fix                                                 Covered by
   ===  ========  ==================================================  ==================================================  =====================================================
   E1   serious   A design JSON inside the patched copy still names   A committed design JSON per ECO level under         ``signoff run --only
                  the released RTL and bench, because sign-off        ``eco/eco1/`` names the copy's RTL, bench, vectors  lock,design,bench,coverage,mutants`` on each ECO
                  resolves paths from the project's root. ``rtl``     and model.                                          level in CI; the patched bench run once on release
                  then fails on ``pending[12]``, and the workload                                                         1.1's netlist, which fails (run record of the ECO 1
                  run fails against the model.                                                                            bench)
   E2   serious   The bound on rerouted nets cannot equal the         The trial run (153 nets moved at ``rfix16``, an     run record of ECO 1; sign-off's frozen, antenna and
                  reconnected nets, because the router moves the      antenna violation on a moved net at ``rfix``) led   slack checks at both ECO levels
                  wires of neighbouring nets and antenna repair adds  to routing the changed nets with every other net
                  diodes. Hold lost on a moved net has no cell to     held, antennas fixed by layers only, and a
                  repair it, and ``rfix`` has +0.010 ns of hold at    functional fallback stated. The bound comes from
                  the fast corner (route-11).                         the trial.
   E3   minor     The documents would keep the old default, and a     The specification (Sections 4 and 10) and the       a reading of those sections, and of the reset table
                  host written from the interface notes would expect  interface notes (Section 4) give the default of     of the integration notes, against ``DEFAULT_CONFIG``
                  excision after reset on an ECO level.               each revision.                                      of the patched model (0x60A0)
   ===  ========  ==================================================  ==================================================  =====================================================

6 Power recovery
================

The power recovery of release 1.3 (specification, Section 11) was reviewed
with the requirements, the plan, release 1.2 and the sign-off tool's
documentation. The table gives each finding with its fix and the test or
run that covers it.

.. table:: Findings of the review of the power recovery

   ===  ========  ==================================================  ==================================================  =====================================================
   Id   Severity  Failing case                                        Fix                                                 Covered by
   ===  ========  ==================================================  ==================================================  =====================================================
   P1   serious   Both levels catch exactly 26 of 30 mutants. A       Each new gate's enable is its group's load enable,  the mutant check of both levels on the first build
                  mutant that holds a new gate open changes no        kept on the registers, so a gate held open changes  of the new RTL (26 of 30 at both, the survivors of
                  output, and one more survivor drops a level below   no register. Both default draws were rerun on the   release 1.2) and at release (power run record)
                  the bar.                                            new RTL.
   P2   serious   CI's proof against release 1.0 by register          The proof compares each level with release 1.2's    ``release-equiv``, ``release-equiv-damaged`` and
                  correspondence fails on any new gate or dropped     netlist of the same level, with a damaged case      ``release-equiv-gated`` at both levels in CI
                  enable.                                             that must fail and a gated case that must pass.
   P3   serious   Register-level matching cannot hold for a datapath  No datapath register is held. Every new gate sits   the proof against release 1.2 by register
                  register held on empty slots, since each later      on registers that already loaded through an         correspondence at both levels
                  stage then differs.                                 enable. The butterfly and power pipelines are
                                                                      left ungated (power run record, Section 1), so no
                                                                      induction proof or stale-value assertion is
                                                                      needed.
   P4   serious   A placed build has no clock tree, so it shows no    Ideas are screened after the tree with estimated    the screening table of the power run record
                  saving of the tree or below a gate.                 parasitics and the workload activity, against
                                                                      release 1.2's build at the same stage measured by
                                                                      the same script (``make power-screen``).
   P5   serious   A gate on ``u_config_ring.pending`` would change    ``u_config_ring`` is left unchanged, and the ECO 1  ``eco1-queries`` and its damaged case at both levels
                  the cells that the ECO 1 script expects around      script's queries run on each level's floorplan      in CI; the frozen check of both ECO levels at
                  ``pending[12]``.                                    database, the first with scan flops.                release
   P6   minor     The ``rfix`` target was rounded up to 49.0 mW,      The goals are 48.98 mW (``rfix``) and 56.03 mW      the ``power_mw`` goals of the sign-off
                  which accepts a cut of 9.97%.                       (``rfix16``).                                       configurations
   P7   minor     The ECO levels had no power goal, though they fill  All four configurations carry the goal of their     sign-off's goals at ``rfix_eco1`` and
                  the same slot.                                      base level.                                         ``rfix16_eco1``
   ===  ========  ==================================================  ==================================================  =====================================================
