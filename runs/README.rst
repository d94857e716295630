.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====================
Abalone-TRA runs
====================

1 Run table
===========

Each row is a run of the flow that decided something. Slack is setup slack
at the slow corner (1.08 V, 125 C) with 5% derates and 230 ps of setup
uncertainty, on ideal clocks up to the clock tree. Hold is the worst hold
slack, on ideal clocks before any repair for the placement rows, and after
repair for the later rows (slow corner alone for the first tree, slow and
fast corners from then on). Area is the standard-cell area of the
synthesized netlist. DRC is the router's count of violations.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (edges)
     - DRC
     - Area (mm2)
   * - first placement
     - early, 6 engines, 174k cells
     - placement
     - -1.613
     - -15.69
     - not read
     - not read
     - none
     - 2.66
   * - capture registers at pins
     - early, 6 engines
     - global route
     - -0.432
     - -9.14
     - not read
     - 3,869
     - none
     - 2.66
   * - C1 strip 120 um
     - early, 6 engines
     - global route
     - -0.126
     - -0.47
     - not read
     - 1,629
     - none
     - 2.66
   * - two engines
     - 16a7df8, 2 engines
     - placement
     - -0.749
     - -3.87
     - -0.704
     - not read
     - none
     - 1.56
   * - crossbar select registered
     - ce975a1, 2 engines
     - placement
     - +0.500
     - 0.00
     - -0.702
     - 3,103 (global route)
     - none
     - 1.56

   * - engine release before the last writes
     - bb9d374, 2 engines
     - placement
     - +0.432
     - 0.00
     - -0.690
     - 3,723 (global route)
     - none
     - 1.56

   * - first clock tree
     - bb9d374, 2 engines
     - clock tree
     - +0.357
     - 0.00
     - +0.100
     - not read
     - none
     - 1.56

   * - channels 150 um, macro clocks on capture leaves, routed
     - fdc4128, reset H 4, G 15
     - final, extracted
     - +0.286
     - 0.00
     - +0.083
     - 0 over tracks, 4 into reserve
     - 0
     - 1.56

   * - port buffers kept and renamed, signed off
     - fdc4128, reset H 4, G 15
     - final, extracted
     - +0.255
     - 0.00
     - +0.093
     - 0 over tracks, 4 into reserve
     - 0
     - 1.56

   * - displaced-job engines, west gaps open
     - 3fb1373, reset H 2, G 15
     - global route
     - +0.212 (tree)
     - 0.00
     - +0.100 (tree)
     - 121 over tracks, 334 into reserve
     - not routed
     - 1.57

   * - west gaps blocked, macro diodes
     - 3fb1373, reset H 2, G 15
     - final, extracted
     - +0.317
     - 0.00
     - +0.097
     - 0 over tracks, 5 into reserve
     - 0
     - 1.57

   * - timing ECO on that base
     - 3fb1373, ECO constraints
     - ECO final, extracted
     - +0.316
     - 0.00
     - +0.097
     - incremental, 0 over tracks
     - 0
     - 1.57

   * - clock gates, select copies per byte
     - 06db05d
     - global route
     - +0.285
     - 0.00
     - +0.033
     - 8 over tracks, 192 into reserve
     - none
     - 1.57

   * - clock gates, reset tree, decap cells
     - 8b82b4e
     - final, extracted
     - +0.315
     - 0.00
     - +0.088
     - 0 over tracks, 40 into reserve
     - 0
     - 1.57

   * - data slew ceiling 0.8 ns
     - e0b4208
     - final, extracted
     - +0.288
     - 0.00
     - +0.094
     - 0 over tracks, 40 into reserve
     - 0
     - 1.57

   * - reset tree nets held, constraints read after parasitics (clock check failed, not adopted)
     - b8264b9
     - final, extracted
     - +0.336
     - 0.00
     - +0.072
     - 0 over tracks, 51 into reserve
     - 0
     - 1.57

   * - release 1.1 base: reset tree as repaired, scan enable slew repaired
     - 1aec93a
     - final, extracted
     - +0.288
     - 0.00
     - +0.095
     - 0 over tracks, 70 into reserve
     - 0
     - 1.57

   * - release 1.1 ECO, untouched wires held
     - 1aec93a, ECO constraints
     - ECO final, extracted
     - +0.262
     - 0.00
     - +0.094
     - incremental, 0 over tracks
     - 0
     - 1.57

   * - release 1.4 patched base, laid out anew
     - b0b91bb, patched copy
     - final, extracted
     - +0.232
     - 0.00
     - +0.094
     - 166 into the reserve, each with free tracks
     - 0
     - 1.61

   * - release 1.4 timing ECO on the patched base, clock wires guarded
     - 2cf0875, ECO constraints
     - ECO final, extracted
     - +0.233
     - 0.00
     - +0.082
     - incremental, 0 over tracks
     - 0
     - 1.61

The crossbar run read -0.323 ns (TNS -1.68 ns) at global route, because the
global router's wires are longer than the placer's estimate. The overflow
count is of the global router's edges over their reduced capacity, with at
most 12 tracks lacking on the worst edge. At bb9d374 the global route read
+0.118 ns. The routed row is the flow's own extraction of the layout of
commit 4407ed2, timed at the slow and fast corners together. Sign-off's
figures for that layout are in ``signoff_first_full.rst``. The last row is
the layout of commit c5b4264, built again unchanged at commit 1133c50, on
which the whole sign-off run passed.

2 Records
=========

* ``synthesis_size.rst``: cell count by unit and the choice of
  ``ENGINE_COUNT``.
* ``placement_c1_strip.rst``: register placement at the macros and the
  width of the C1 strip.
* ``placement_crossbar_select.rst``: the crossbar select across the die.
* ``checks_seen_failing.rst``: the own checks on bad inputs.
* ``cts_first_tree.rst``: the first clock tree, which misses the insertion
  delay and macro-branch targets.
* ``routing_channels.rst``: channel widths and routing reserves that bring
  the global route within its tracks.
* ``cts_macro_leaves.rst``: the clock tree with the macro clock pins on the
  leaves of their capture registers.
* ``signoff_first_full.rst``: the whole sign-off runs, in both modes, on
  the routed layout: SIGNOFF FAIL at commit 4407ed2, SIGNOFF PASS on the
  layout of commit c5b4264, rebuilt unchanged at commit 1133c50.
* ``defect_residuals.rst``: wrong pairs and erasures that slips and bursts
  leave on the reference model, with and without displaced jobs, and the
  choice of the reset threshold.
* ``antenna_strict.rst``: the stricter antenna deck on the final GDS,
  before and after the diodes at the macro pins.
* ``mutant_proofs.rst``: proofs of the two mutants that the sign-off
  command's mutant check leaves as survivors.
* ``mutant_benches.rst``: the engine cases bench on the RTL, on the
  ``stash_low`` mutant and on a copy whose abandoned job erases nothing.
* ``signoff_release.rst``: the recorded and release sign-off runs of both
  revisions, the ECO's figures against the base's, and ``make signoff``
  from a clean checkout (release 1.3's in section 9, release 1.4's in
  section 12).
* ``reports_1_3/`` and ``reports_1_4/``: the report sets of the three
  layouts of releases 1.3 and 1.4 from their release runs in one ``make
  signoff`` (written by ``flow/handoff_reports.py``; ``signoff_release.rst``,
  sections 9.4 and 12.5).
* ``release_record.rst``: releases 1.0 to 1.4, their verdicts and figures.
* ``reset_tree.rst``: the core reset as a balanced buffer tree, with the
  recovery paths before and after.
* ``decap_cells.rst``: decap cells placed with the fill before detailed
  routing, with the router's violations and the static drop.
* ``functional_eco_method.rst``: the functional ECO's stages brought up on
  a trial change, and their runs on the record end of release 1.3.
* ``bench_release_1_3.rst``: the top-level bench's change for the record
  end, case by case, on release 1.2's RTL and on the patched one.
* ``repair_long_nets.rst``: repair settings tried on weak cells driving
  long nets, and the wire capacitance that the flow's slow corner leaves
  out against the sign-off's.
* ``power_breakdown.rst``: power by unit and cell kind in both releases,
  the workload's content, and power with recovery working.
* ``power_offset.rst``: the flip-flop power of the own script against the
  sign-off's, traced to the timers' reading of the Liberty power tables.
* ``eco_wire_trace.rst``: the slack that the ECO lost on release 1.0's
  worst path, and the route stage that holds the wiring of untouched nets.
* ``drc_extra_rules.rst``: the kit's DRC deck with its extra rules on the
  final GDS of each revision.
* ``cell_growth_e6.rst``: the cells that the flow adds to the derivative
  after synthesis, by kind, and the share of the crossbar's read buses.
* ``floorplan_e6.rst``: the six-engine derivative's cell count by unit,
  its outline and the floorplan trials judged at global route.
* ``rtl_defects_1_4.rst``: six defects of release 1.4's patched RTL, their
  mends, the benches before and after, and the new layout run that they
  call for.
* ``signoff.csv``: the figures that the sign-off command wrote at the
  recorded runs of the base, the ECO and the derivative (generated by
  ``signoff run ... --record``).

3 RTL freeze
============

Release 1.0's RTL freeze is commit 3fb1373. Release 1.1 changed the RTL for
power: clock gates through the clock gate wrapper, proved equal to release
1.0's netlist with each gate read as an enable (``make release-equiv``).
Its freeze is commit 3e9113b, the last commit that changed ``rtl/``. The
outline stayed at the figure frozen for release 1.0, 2783.52 x 1988.28 um.
The timing ECO starts from the base built at this freeze, and a later RTL
change needs a reason from a report, a review finding or a failing test.

Release 1.2 leaves the base's logic as release 1.1's and adds what more
than two engines need in generate branches, so the base's freeze stays at
3e9113b. The six-engine derivative's RTL freeze is commit 023aa3d, the last
commit that changed ``rtl/``, and its outline, 3138.24 x 2241.54 um, was
sized from the first synthesis of that RTL and frozen with it.
