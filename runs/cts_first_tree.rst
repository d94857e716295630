.. ============================================================================
.. cts_first_tree.rst
.. First clock tree on the placed design
.. ============================================================================

==========================
Clock tree: first trial
==========================

The clock-tree stage (``make cts``, ``flow/cts.tcl``) was run once on the
placed design of commit bb9d374. It puts an ``sg13g2_buf_16`` root for
``clk_core`` at the die centre, builds both trees in leaf clusters of eight
sinks with the skew bounded at 0.4 ns, reads the functional constraints
again with propagated clocks, and repairs setup and then hold with a margin
of 0.1 ns. The stage is not yet part of the integration run.

The table below gives the insertion delay at the slow corner, on placement
estimates of the wires (``build/flow/reports/8_cts.latency.txt``).

============  =========  ======  ======  ======  ======
Clock         Sinks      Min     Max     Mean    Skew
============  =========  ======  ======  ======  ======
clk_core      registers  2.800   3.177   3.137   0.377
clk_core      macros     2.800   3.160   2.938   0.360
clk_ring      registers  0.958   0.969   0.963   0.011
============  =========  ======  ======  ======  ======

The table below gives the slack at the slow corner through the stage.

==========================  ==========  ==========  ==========  ==========
Step                        Setup WNS   Setup TNS   Hold WNS    Hold TNS
==========================  ==========  ==========  ==========  ==========
tree, before repair         -0.596      -1.124      -0.508      -58.232
after setup repair          +0.357      0.000       -0.508      -56.680
after hold repair, legal    +0.357      0.000       +0.100      0.000
==========================  ==========  ==========  ==========  ==========

The tree added 3,177 buffers, setup repair removed 290 cells and hold repair
added 314. Two targets are missed. The worst insertion delay is 3.18 ns
against 3.0 ns, over 17 to 21 levels. Nine of the twelve macros are clocked
0.26 to 0.37 ns before their read capture registers, against 0.2 ns (design
review, finding R8), because the builder balances the macro clock pins with
the register leaves as one population.

Two other settings were tried and dropped. Clusters of 60 um with buffers
every 160 um gave 51 levels and 3.97 ns. Building without insertion-delay
balancing left the gated branches 2.29 ns apart and needed 2,729 hold
buffers.

The next trial takes the macro clock pins off the tree before it is built
and hangs each on the leaf net of its own capture registers afterwards, and
tries larger buffers to bring the latency under 3.0 ns. Not run: hold at the
fast corner, since the stage loads only the slow views, and the early
sign-off on the tree's database.
