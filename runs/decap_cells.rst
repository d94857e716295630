.. ============================================================================
.. decap_cells.rst
.. Decap cells placed with the fill before detailed routing
.. ============================================================================

===========================
Routing: decap cells placed
===========================

Release 1.0 left decap cells out of the fill, on the claim that they break
a Metal1 spacing rule. No run stood behind that claim. Decap cells added
after routing can break rule M1.b against wires already drawn, while decap
cells placed before detailed routing are seen by the router, which keeps
its wires clear of their Metal1. The flow already places its fill before
detailed routing, so ``sg13g2_decap_8`` and ``sg13g2_decap_4`` were added
to the front of the fill list. The placer fills each gap from that list,
and fill cells take what the decap cells leave.

The change was first routed from release 1.0's global route, then run
through the whole flow with the reset tree of ``runs/reset_tree.rst``. The
table below gives both runs against 1.0. The drop is the router's own
static analysis at the slow corner, vectorless, on the final database with
its extracted wires, for both layouts in the same script.

=====================================  ===========  ============  ============
Figure                                 1.0          1.0 groute,   whole flow
                                                    with decap    with decap
=====================================  ===========  ============  ============
decap cells                            0            25,613        24,087
fill and decap instances               142,788                    128,848
router violations, detailed route      0            0             0
router violations, finishing stage     0                          0
antenna violations                     0            0             0
wiring faults                          0            0             0
static drop ``VDD``, slow              14.5 mV                    13.4 mV
                                       (1.35%)                    (1.24%)
static drop ``VSS``, slow              9.12 mV                    8.01 mV
                                       (0.84%)                    (0.74%)
=====================================  ===========  ============  ============

The failing case was therefore not found, and decap cells are now placed.
The drop is no worse. Its small fall comes with the new placement of the
reset tree as well as with the decap, since a static analysis gives decap
cells only their leakage.

Not checked: the kit's KLayout deck, which holds rule M1.b, was not run on
the new GDS, and the sign-off's drc and ir checks were not run. Only the
router's checker and the flow's own reports stand behind the zero above.
The figures are from commit c67c375, run with four threads.
