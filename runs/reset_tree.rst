.. ============================================================================
.. reset_tree.rst
.. Core reset distributed as a balanced buffer tree
.. ============================================================================

==========================
Placement: core reset tree
==========================

On release 1.0 the synchronized core reset from ``u_core_reset`` reached the
far framers through 25 buffers in series, with 5.0 ns between the reset mux
and the framer's ``RESET_B`` and +1.77 ns of recovery slack on the flow's
extracted final (the sign-off read +1.6 ns). The chain was traced stage by
stage on the 1.0 checkpoints. Timing-driven global placement leaves chains
of up to 18 ``rebuffer`` cells, which the placement stage already took out.
The chain at the routed design is built by ``repair_design`` itself, as
``load_slew`` cells, once in the placement stage (21 deep) and again in the
global-route stage (25 deep). The router's repair cuts every wire ahead of
set and reset pins into pieces of 100 to 140 um against crosstalk, and it
does so along the net's Steiner tree. The 1.0 path to ``gen_track[14]`` runs
2,800 um from the mux at (385, 544) to the framer at (662, 1671), twice the
distance, and its last stages are ``sg13g2_buf_1`` cells with fanouts of 6
to 8.

The placement stage now buffers each reset net as a tree of equal depth
right after the chains are taken out. The loads are cut by place into
groups of at most six, each group gets a buffer at its centre, and the
buffers are grouped again until the root drives six or fewer. The buffer
follows the span of its group (``sg13g2_buf_2`` to ``sg13g2_buf_16``), and
the tree buffers are set dont_touch so that timing repair cannot size them
down. Groups of eight were tried first, and the repair split every such
node with an ``sg13g2_buf_1``. The core reset gets four levels and the
ring reset one, 559 buffers in all. The repair still places its crosstalk
repeaters on the tree's nets, but these now run straight between the tree
buffers.

The table below compares the two flows on the same netlist, timed at the
slow corner. The global-route figures are estimates on the global routes,
the final figures are on the flow's extracted wires.

=============================================  ===========  ===========
Figure                                         1.0          reset tree
=============================================  ===========  ===========
buffers, mux to worst framer, global route     25           25
mux to worst framer, global route              5.07 ns      4.08 ns
worst framer recovery slack, global route      +1.666 ns    +2.743 ns
worst recovery slack, global route             +1.666 ns    +2.721 ns
mux to worst framer, final                     5.00 ns      3.80 ns
worst framer recovery slack, final             +1.774 ns    +3.090 ns
worst recovery slack, final                    +1.774 ns    +2.978 ns
setup slack, final (flow report)               +0.317 ns    +0.336 ns
hold slack, final (flow report)                +0.097 ns    +0.101 ns
gcell edges into the reserve                   5            10
gcell edges over their tracks                  0            0
instances at global route                      126,418      127,459
=============================================  ===========  ===========

The path to ``gen_track[15].u_framer.recent[14]`` on the final reads as
follows.

.. code-block:: text

   u_core_reset.stage_2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     2.353
   _084719_/X (sg13g2_mux2_2)                               2.551
   reset_tree44069/X (sg13g2_buf_16)                        3.029
   reset_tree44055/X (sg13g2_buf_8)                         4.348
   reset_tree43987/X (sg13g2_buf_4)                         5.941
   reset_tree43583/X (sg13g2_buf_2)                         6.348
   gen_track[15].u_framer.recent[14]$_DFFE_PP0P_/RESET_B    6.348
   slack (MET)                                              3.090

The rest of the 3.8 ns lies in 21 crosstalk repeaters, about 0.14 ns for
each 120 um, so the delay is now set by the distance from the synchronizer
to the farthest register and no longer by the path that repair took. To
take it much lower, the final synchronizer stage would have to be
replicated near each group of consumers in the RTL. Switching the
router's crosstalk repair off gave a tree of
5 to 7 stages on the placement, but it also drops the protection of every
reset and macro input, and the sign-off has no noise check to replace it,
so it was not adopted.

The figures come from the flow on commit 40209f5 (reset tree) and c67c375
(with decap) against the release 1.0 checkpoints, all with four threads,
and the flow on four threads reproduced 1.0's global-route reports exactly.
The sign-off was run with ``--only slack,electrical`` on the final layout
of commit c67c375. Electrical passed. Slack failed on one setup endpoint,
``u_dispatcher.grant_history[101]`` at -0.105 ns, a path of weak cells on
long nets that the flow reads at +0.509 ns (see the run record "Repair:
weak cells on long nets"). Its recovery paths passed, the worst at
+2.847 ns to ``u_read_crossbar.a_tag_sampled[1]``, against +1.6 ns on
release 1.0.
The function was not simulated again, because the tree adds only buffers.

2 Tree nets held, not adopted
=============================

On the gated RTL of release 1.1 the sign-off's worst recovery slack fell
to +1.22 ns, at ``det_valid_pin[10]``, the detector input registers on the
west edge. Repair had put six to eight repeaters on each net between the
tree's levels, so the path held four tree buffers among 37 repeaters, and
the reset took 5.93 ns from the synchronizer to those registers. In the
shift mode, where ``rst_core_n`` reaches the tree through the mux directly,
the same path set the mode's worst setup slack at +0.72 ns.

Setting the nets that the tree's buffers drive dont_touch as well, so that
repair leaves them alone, gave the figures in the table below (sign-off
``--only slack,electrical``, slow corner, commit e4fa11b with the
constraints read again after parasitics). Electrical passed in both.

==============================================  ============  ============
Figure                                          Tree, nets    Tree nets
                                                repaired      held
==============================================  ============  ============
worst func recovery slack                       +1.217 ns     +3.789 ns
synchronizer to farthest reset pin              5.93 ns       3.07 ns
worst shift setup slack (reset from the port)   +0.722 ns     +3.322 ns
worst func setup slack                          +0.267 ns     +0.350 ns
==============================================  ============  ============

The change moved the placement, and with it the clock tree. On that layout
the clock check failed: the 64 read capture registers of alignment buffer
1 spread from 1.847 to 2.124 ns at the slow corner, so its clock pin stood
0.232 ns from the farthest of them, over the 0.2 ns target (0.240 ns
typical, 0.235 ns fast), and the tree's skew rose from 0.290 to 0.416 ns.
The tree builder's own estimate of the skew was 0.131 ns, so the spread
comes from the routed clock wires. A bound of 0.25 ns on the tree builder's
skew gave the same layout, since its estimate was already under it. The
held nets were therefore taken out again for this release, and the reset
keeps the tree of section 1 with its repaired nets. The worst recovery
path of the released base is in the release record ("Sign-off of the base
and the ECO revision", section 6). Holding the tree's nets stays the fix
once the macro capture registers are kept on one branch of the clock tree.
