.. ============================================================================
.. checks_seen_failing.rst
.. The project's own checks on bad inputs
.. ============================================================================

================================
Own checks seen failing
================================

Each check that the project writes was run once on an input that must fail
it. The table below gives the input and what the check printed.

========================  ==========================================  ==============================================
Check                     Bad input                                   Result
========================  ==========================================  ==============================================
floorplan check           placed DEF with one alignment buffer        exit 1: orientation R270, alignment pairs,
                          turned from N to E                          macro places, halos, macro supplies
floorplan check           commit 16a7df8, whose smaller die put 17    exit 1: ``pin_sides: 17 misplaced, such as
                          pass-through outputs in the south edge's    pass_out_data[116] in the east half of the
                          east half                                   south edge``
four-state run            ``c1_valid`` left unreset in a copy of the  exit 1: ``unknown c1_valid``, BENCH FAIL
                          aligner (``c1_valid <= c1_valid`` in the
                          reset branch)
========================  ==========================================  ==============================================

The second row was a real fault of the floorplan script, not a planted one.
It was fixed by sending the outputs that do not fit the open centre's share
of the edge to the front-end strip, which is also in the west half.
