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
   ==========  ====================  ===========  ===========  =============  ========  =====  =================================  ========================

Overflow and DRC count belong to global and detailed routing, which the trial
did not reach. Hold before the clock tree is the input SRAM's data hold,
which the plan closes with an early SRAM clock and hold repair after the
tree.
