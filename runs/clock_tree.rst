..
   ----------------------------------------------------------------------------
   clock_tree.rst
   Clock tree skew on clk after route-7
   ----------------------------------------------------------------------------

==========
Clock tree
==========

1 Cause
=======

On route-7 the ``clk`` registers' clock arrivals spread over 0.380 ns at the
slow corner on the routed layout (``make clock-report``), 4.6% of the
period. The
worst setup path of sign-off launches from an ungated register of the
register file and captures behind one of its entry gates:

.. code-block:: text

                       0.0377    0.0013    2.0560 ^ u_regfile.g_entry[12].select2_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        1   17.0957    0.1238    0.1849    9.7413 ^ u_regfile.g_entry[12].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0416    0.0031   10.1351 ^ u_regfile.g_entry[12].value[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    9.8851   clock reconvergence pessimism
                                          -0.6043   slack (VIOLATED)

The launch clock arrives at 2.056 ns and the capture clock at 1.802 ns. The
two paths part at the ``clk`` port, so no reconvergence credit is given, and
the 5% derates on about 2 ns of unshared tree on each side cost 0.19 ns of
the 0.25 ns. The nominal skew of the pair is only 0.06 ns.

The tree log of route-7 shows why the paths part so early. The tree builder
puts the 35 clock gates (32 register-file entries, window, detector,
accumulator) on a tree of their own and the registers on another, and
balances the two with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 35 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2284 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 833.3 um.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 26 delay buffers

Up to four gates share one leaf of the gate tree, while the insertion delay
below them ranges from 0.58 to 0.77 ns (two to four buffer levels below the
gate). The delay buffers can only serve the whole group, so the 32 entries'
mean arrivals lay between 2.104 and 2.273 ns. In the register tree, clusters
that got a leaf buffer arrive one level (about 0.12 ns) later than those
clocked straight from the last trunk level. The latest registers were the
output registers of tile SRAM a1 beside the keep-out, where a leaf with four
loads arrived at 2.367 ns.

2 Measurement
=============

Arrivals are the late rising arrival at the clock pin of each of the 4,674
``clk`` registers, SRAMs excluded, with the functional constraints, the 5%
derate and placement estimates of the platform's wire values. Each corner is
read in a session of its own. ``report_clock_skew`` is not used, because it
pairs a clock gate's clock pin with a register and read 1.48 to 1.60 ns on
every tree here. The tree stage now prints the same figures by unit at the
end of its log. Tries were run with ORFS's ``do-cts`` on a copy of
route-7's placed design, three threads, and each took 135 to 171 s. The
first of them reproduced route-7's ``4_1_cts.odb`` bit for bit.

3 Tries
=======

Each try and its reason are listed below. Only the tree settings differ from
route-7.

.. table:: Tries

   ======  ===================================================  =======================================================
   Run     Change                                               Reason
   ======  ===================================================  =======================================================
   cts-0   none                                                 route-7 rebuilt
   cts-1   ``-balance_levels``                                  equal buffer levels across the gated branches
   cts-2   ``-no_insertion_delay``                              gates clustered as registers, so they share the trunk
   cts-3   ``CTS_BUF_DISTANCE`` 200                             fewer trunk levels, less latency to derate
   cts-4   gate buffers on cts-2's tree (script session only)   each gate moved up its own branch by its insertion delay
   cts-5   cts-2 and cts-3 with the gate buffers in the flow    as cts-4, in the flow
   cts-6   macro clusters of 2 within 100 um                    finer balancing of the gates
   cts-7   cts-6 with ``CTS_BUF_DISTANCE`` 200                  cts-3 and cts-6 together
   cts-8   cts-6 with sink clusters within 100 um               fewer part-filled leaves near the macros and keep-out
   cts-9   cts-8, SRAM taps chosen again with measured delay    SRAM a1's lead was 0.28 ns in cts-8
   cts-10  cts-9, no SRAM tap on nets that lead to a gate       the cts-9 taps loaded the gate tree
   cts-11  cts-8 repeated with the flow as it now stands        final
   ======  ===================================================  =======================================================

The spread of the arrivals at the slow corner after each try is listed
below, with the total spread at the fast and typical corners and that of
the 1,152 registers behind the entry gates.

.. table:: Register clock arrivals after the tree (ns)

   ======  =====  =====  =====  =====  =====  ======  ======  ======  ============
   Run     Min    P1     P50    P99    Max    Slow    Fast    Typ     Entry gates
   ======  =====  =====  =====  =====  =====  ======  ======  ======  ============
   cts-0   1.998  2.090  2.176  2.281  2.367  0.369   0.237   0.282   0.181
   cts-1   1.998  2.090  2.176  2.281  2.367  0.369   0.237   0.282   0.181
   cts-2   1.750  1.873  2.453  3.103  3.119  1.369   0.656   0.913   0.347
   cts-3   1.738  1.861  1.956  2.074  2.112  0.374   0.266   0.305   0.186
   cts-4   1.773  1.866  1.945  2.096  2.132  0.359   not     not     0.242
   cts-5   1.560  1.591  1.783  1.946  1.972  0.412   0.273   0.293   0.412
   cts-6   1.888  2.011  2.065  2.158  2.245  0.357   0.237   0.282   0.131
   cts-7   1.628  1.759  1.859  1.965  2.034  0.406   0.262   0.308   0.209
   cts-8   1.887  2.009  2.054  2.167  2.199  0.312   0.200   0.229   0.130
   cts-9   1.887  2.009  2.069  2.181  2.215  0.329   0.217   0.253   0.153
   cts-10  1.887  2.010  2.068  2.158  2.252  0.365   0.228   0.273   0.130
   cts-11  1.887  2.009  2.054  2.149  2.178  0.291   0.200   0.229   0.130
   ======  =====  =====  =====  =====  =====  ======  ======  ======  ============

The balancing option changed nothing. Clustering the gates as registers
shares the trunk, but it leaves every gated register late by its insertion
delay, 0.58 to 1.17 ns. Moving each gate up its own branch, on a buffer
beside the trunk net, took the entries' reconvergence credit from 0.04 to
0.07 ns, but the trunk levels lie 0.12 to 0.2 ns apart and the long wire to
the gate varies. With the buffer size chosen per gate, the gates landed
within 0.10 ns of their neighbours on cts-2's tree, and 0.27 ns early to
0.09 ns late on the shorter tree of cts-5. That script was dropped. A longer
buffer distance cut the latency by 0.22 ns but balanced the gates no better.
Macro clusters of one gate stopped the tree builder (``Total number of
sinks after clustering: 0``, then signal 11), so two is the smallest size that works.

With gates clustered by two, each pair gets its own delay buffers and the
entries close up to 0.118 ns. Clusters of registers within 100 um fill to
eight more often (323 clusters for 378), which removes the lone leaf beside
the keep-out. Choosing the SRAM taps a second time brought the leads to
0.50 to 0.58 ns, but each new tap loaded a trunk net and widened the spread,
so the SRAM taps were left as they were.

4 Result
========

cts-11 is the tree of the current settings. The flow's arrival table reads:

.. code-block:: text

   unit               sinks    min     p1    p50    p99    max spread
   all                 4674  1.922  2.049  2.092  2.195  2.208  0.286
   u_butterfly          853  1.931  2.046  2.074  2.161  2.168  0.237
   u_regfile           1452  1.938  2.062  2.114  2.171  2.182  0.244
   u_record_out         395  1.954  2.076  2.118  2.204  2.205  0.251

Its figures differ from the table above because the flow's estimates now
use the extracted layer values, while the table keeps the platform's for
every run. The project's clock report on the placed trees gives the figures
below.

.. table:: Clock report on the tree databases, functional mode, estimates

   ======  ========  ==========  ==========  ===========  ==============
   Run     Corner    Skew (ns)   SRAM lead   Worst slew   Pins over
                                 min (ns)    (ps)         Liberty limit
   ======  ========  ==========  ==========  ===========  ==============
   cts-0   slow      0.369       0.349       391          0
   cts-0   typical   0.282       0.218       334          0
   cts-0   fast      0.237       0.150       306          0
   cts-11  slow      0.291       0.328       367          0
   cts-11  typical   0.229       0.179       319          0
   cts-11  fast      0.200       0.101       297          0
   ======  ========  ==========  ==========  ===========  ==============

The SRAM leads of cts-11 are 0.33 to 0.52 ns at the slow corner, against
0.35 to 0.52 ns for route-7, and the flow inserted 58 hold buffers after the
tree, against 53.

On the 400 worst ``clk`` paths of route-7 (route-7's extraction, one
session), the clock term (capture arrival plus reconvergence credit less
launch arrival) was compared between the two trees with the data paths held
as routed. It improves by 0.036 ns on average (-0.150 to +0.212), by 0.033 ns
on the register file's paths and not at all on the butterfly's. The worst
path's term goes from -0.278 to -0.218 ns. With route-7's data paths the
worst slack of that session would move from -0.721 to -0.661 ns, and the
paths that miss from 65 to 52. These are estimates, not a routed result.

The register file's paths still part at the port, because the gates keep a
tree of their own, and the 0.19 ns of derate on them remains. Sharing the
trunk needs the gates balanced to about 0.05 ns without the tree builder,
which the script of cts-4 did not reach.

5 Not run
=========

Global routing was run on cts-8 (367 s), and its placement estimate read
+0.24 ns against +0.45 ns for route-7's global route. The register file's
worst data path came out 0.35 ns longer after repair while its clock term
gained 0.06 ns, and the flow's constraints and parasitic settings changed
between the two runs, so the figure does not measure the tree. Detailed
routing, extraction, sign-off and the shift mode of the clock report were
not run on the new tree.
