.. ============================================================================
.. repair_long_nets.rst
.. Repair settings tried on the crossbar select path
.. ============================================================================

================================
Repair: weak cells on long nets
================================

1 Settings tried
================

The worst setup path of release 1.0 at the sign-off (+0.182 ns, func, slow)
runs from ``u_read_crossbar.gen_engine[1].source[0]`` to
``gen_engine[1].u_engine.ring[34]``. On the flow's own extracted final the
same path reads +0.655 ns, and the flow's worst path is a macro read at
+0.317 ns. The lines below are from that report.

.. code-block:: text

   Cap    Slew   Delay   Time
   0.026  0.140  0.146   2.903  rebuffer42322/Y (sg13g2_inv_1)
   0.041  0.217  0.305   3.208  rebuffer47203/X (sg13g2_buf_1)
   0.038  0.204  0.323   3.531  rebuffer47204/X (sg13g2_buf_1)
   0.059  0.308  0.398   3.930  rebuffer47205/X (sg13g2_buf_1)
   0.038  0.204  0.353   4.282  rebuffer47206/X (sg13g2_buf_1)
   0.013  0.085  0.218   4.500  rebuffer47207/X (sg13g2_buf_1)
   0.057  0.159  0.256   4.756  fanout49385/X (sg13g2_buf_2)
   0.034  0.602  0.464   5.221  _091161_/Y (sg13g2_a22oi_1)
   0.134  1.260  1.302   6.523  _103421_/Y (sg13g2_nand2b_1)
   0.053  0.873  1.127   7.650  _114154_/Y (sg13g2_nor2_1)

The select chain is built by setup repair in the placement stage (the
``rebuffer`` cells, step b of its table), each ``sg13g2_buf_1`` taking six
to eight loads and passing the net on, and the global-route stage adds a
``fanout`` buffer. The weak gates stay because nothing asks more of them.
The ``nand2b_1`` drives 134 fF at 1.26 ns, under half of its limits (0.3 pF
and 2.5 ns in the slow view), and the path meets by 0.65 ns in the flow, so
neither electrical repair nor setup repair looks at it. The final repair
sizes all cells together for slack and area, 1,088 of them down in the
placement stage. The sign-off reads this path 0.47 ns slower than the flow.
Its slow corner reads 12% more wire capacitance than the flow's extraction
rules, and the flow times with the nominal rules, so the paths of long,
weakly driven nets read fastest in the flow. This was measured on the final
of commit c67c375 by timing it once with its own SPEF and once with every
capacitance of that SPEF scaled by 1.12, at the slow corner. The table below
gives the result, with the sign-off's figures for the same layout.

=====================================================  ======  ========  ========
Path                                                   flow    flow,     sign-off
                                                               cap 1.12
=====================================================  ======  ========  ========
``u_dispatcher.waiting[3]`` to ``grant_history[101]``  +0.509  -0.002    -0.105
``u_read_crossbar`` source to ``gen_engine[1]`` ring   +0.832  +0.458    not read
=====================================================  ======  ========  ========

The scaled capacitance accounts for 0.51 of the 0.61 ns by which the
sign-off reads the dispatcher path slower. The flow's repair therefore
never sees these paths near their limit.

Four settings were tried on top of the reset tree, each through global
route. The table below gives the flow's setup slack, which is a macro read
path in every run, the worst crossbar-to-engine path (from
``u_read_crossbar.*source*``, slow corner, global-route estimate) and the
overflow.

=================================  ======  ========  =====  =========
Run                                WNS     crossbar  edges  instances
                                                     over
=================================  ======  ========  =====  =========
1.0                                +0.335  +0.901    0      126,418
reset tree (commit 40209f5)        +0.316  +1.183    0      127,459
``repair_design -slew_margin 50``  +0.211  +0.938    0      not read
as above, buffer pruning off       +0.211  +0.938    0      127,624
buffer pruning off alone           +0.316  +1.183    0      127,459
more area allowed for speed        +0.156  +0.783    1      127,918
``repair_design -cap_margin 60``   +0.317  +0.965    0      128,115
=================================  ======  ========  =====  =========

No setting was adopted. The slew and capacitance margins buffer many nets
that were far from any path of concern, and the crossbar path came out
worse, since placement moved around the new buffers. Raising the price that
repair pays for speed lost 0.16 ns on the macro read paths and overflowed
one gcell edge, which stops the flow. Turning buffer pruning off changed no
cell.

A lever that fits the cause is to have the flow's slow corner time with
the sign-off's wire capacitance, in its estimates and in the finishing
stage's extraction. The router's extraction has no scaling of its own, and
its repair on extracted wires extracts again inside its loop, so that was
not pursued. The fix taken is section 2.

The sign-off (``--only slack,electrical``) on the final of commit c67c375
failed slack: func setup at the slow corner reads -0.105 ns on
``u_dispatcher.waiting[3]`` to ``u_dispatcher.grant_history[101]``, the
only failing endpoint of 37,987. Electrical passed. That path has the same
form: an ``sg13g2_a22oi_1`` and an ``sg13g2_inv_1`` each drive 126 fF at
1.0 to 1.7 ns of slew, and an ``sg13g2_buf_1`` drives 205 fF. Release 1.0
kept +0.182 ns, so the new placement of the reset tree moved this path
from under the margin to over it. The same fix is needed before the reset
tree and decap change can be released.

All runs used the flow at commit 40209f5 with the one setting changed in
the placement and global-route stages, four threads each, on release
1.0's netlist.

2 Slew ceiling
==============

A copy of the crossbar's select register for each byte of an engine's read
data was tried in the RTL first. It left 8 gcell edges over their tracks at
global route beside the crossbar, and was taken out
(``runs/power_breakdown.rst``, section 5).

On the gated RTL with the reset tree and the decap cells, the sign-off's
worst func setup path read +0.055 ns, again of the same form: a read
capture register of an alignment buffer drives an ``sg13g2_buf_1`` that
carries 252 fF at 1.59 ns of slew, followed by an ``sg13g2_a22oi_1`` and an
``sg13g2_o21ai_1`` at 1.54 and 1.75 ns.

.. code-block:: text

   Fanout  Cap      Slew    Delay   Time
   3       252.23   1.5924  1.2787  4.5064 ^ rebuffer23195/X (sg13g2_buf_1)
   2       147.59   1.5407  1.9991  6.5055 v _099960_/Y (sg13g2_a22oi_1)
   1       111.21   1.7516  1.9876  8.4930 ^ _111595_/Y (sg13g2_o21ai_1)
                                    0.0546   slack (MET)

Every repair of the flow now works to a data slew of 0.8 ns
(``MAX_DATA_SLEW`` in ``flow/settings.tcl``, set on the design after the
constraints are read), a third of the cells' own limit of 2.5 ns. Repair
then sizes the drivers of long nets and buffers them, whether or not their
paths look critical at the nominal capacitance. The table below gives the
sign-off's figures (``--only slack,electrical``) and, for the two paths of
finding 1, the slack timed on the final layout with the sign-off's own
slow-corner SPEF, before and after the ceiling.

=====================================================  =========  =========
Figure                                                 Without    0.8 ns
=====================================================  =========  =========
Worst func setup, sign-off                             +0.055     +0.267
Worst hold, sign-off                                   +0.078     +0.076
``u_read_crossbar`` source to ``gen_engine[1]`` ring   not read   +0.929
``u_dispatcher.waiting[3]`` to ``grant_history``       not read   +0.401
Largest data slew on the crossbar path (ns)            1.41       0.50
=====================================================  =========  =========

The worst func setup path is now the read of a track buffer
(``gen_track_buffer[2]`` to its read capture register), whose 6.94 ns are
the macro's own access time. No path of a weak gate on a long net is among
the worst. Electrical passed with the ceiling. The figures are from the
layout of commit e0b4208, whose flow ran at eight threads.
