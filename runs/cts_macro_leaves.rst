.. ============================================================================
.. cts_macro_leaves.rst
.. Clock tree with the macro clock pins on their capture leaves
.. ============================================================================

==============================================
Clock tree: macro pins on their capture leaves
==============================================

The first tree (``cts_first_tree.rst``) reached 3.18 ns of insertion delay
over 17 to 21 levels, and clocked nine macros 0.26 to 0.37 ns before their
capture registers, because the tree builder balanced the macro clock pins
with the register leaves as one population. Three changes were made to the
clock-tree stage.

* The trunk nets are routed on Metal4 and Metal5 only, and the tree is
  priced by those layers, instead of the platform's blended wire values,
  which are four times as resistive. No buffer distance is given. The depth
  fell to 10 levels.
* The macro clock pins are taken off ``clk_core`` before the tree is built.
  Each is then joined to the leaf net of its own capture registers whose
  driver stands nearest the pin. Leaves hold at most seven sinks, so the
  macro pin keeps the leaf within the fanout limit of 8.
* That leaf's driver is made an ``sg13g2_buf_8``. On the routed design of an
  earlier run two macro pins reached 0.203 ns of slew at the slow corner,
  against 0.2 ns, with the driver that the tree builder had chosen.

The table below compares the two trees at the slow corner. The first rows
are read in the stage on placement estimates, the last from the clock check
on the extracted routed design of commit 4407ed2.

=====================================  ============  ============  =========
Figure                                 First tree    Second tree   Target
=====================================  ============  ============  =========
insertion delay, estimate              2.80-3.18 ns  1.99-2.09 ns  3.0 ns
skew, estimate                         0.377 ns      0.098 ns      0.6 ns
worst macro against its registers      0.370 ns      0.083 ns      0.2 ns
levels                                 17-21         10
tree buffers                           3,177         3,374
hold buffers, both corners             314 (slow)    1,367
insertion delay, routed and extracted                1.83-2.08 ns  3.0 ns
skew, routed and extracted                           0.253 ns      0.6 ns
worst local skew at a macro, routed                  0.131 ns      0.2 ns
worst slew at a macro pin, routed                    0.078 ns      0.2 ns
=====================================  ============  ============  =========

The stage now repairs hold at the slow and fast corners together, which is
why it adds more hold buffers than the first trial, which loaded the slow
corner alone. Setup slack after the stage is +0.354 ns and hold slack
+0.100 ns. The typical and fast corners of the clock check also pass, with
1.45 ns and 1.07 ns of insertion delay.

The skew that the clock check reads on the extracted design (0.253 ns) is
larger than the stage's estimate, because the leaf nets run on Metal2 and
Metal3. The check removes the 5% derates before it measures, so its skew is
the tree's own.
