.. ============================================================================
.. release_record.rst
.. Releases of the aligner with their runs and figures
.. ============================================================================

==========================
Abalone-TRA release record
==========================

1 Releases
==========

Each release of ``abalone_tra`` is a commit from which its layouts build.
A layout is signed off only by SIGNOFF PASS in a release run of the
sign-off command (``--release``). The table below gives each release, its
layouts and the verdicts of their release runs, with the run records in
*Sign-off of the base, the ECO revision and the derivative*.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts
     - Release runs
     - Runs and record
   * - 1.0
     - e9c9b73
     - base, timing ECO
     - SIGNOFF PASS, SIGNOFF PASS
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e9c9b73,
       then the release runs in the project's checkout on the same layouts
       (sections 1 to 5)
   * - 1.1
     - 1aec93a
     - base, timing ECO
     - SIGNOFF PASS, SIGNOFF PASS
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 1aec93a,
       then the release runs in that clone (section 6)
   * - 1.2
     - 39659c4
     - base, timing ECO, ``abalone_tra_e6``
     - SIGNOFF PASS, SIGNOFF PASS, and SIGNOFF FAIL on the mutant bar alone
     - ``make signoff`` on a clean clone of 39659c4 (section 7.3)
   * - 1.3
     - b3c4217
     - ``abalone_tra-fix``, ``abalone_tra-eco-fix``, ``abalone_tra_e6``
     - SIGNOFF FAIL on the ECO size goal alone in both patched revisions,
       and SIGNOFF PASS
     - ``make signoff`` on a clean clone of 3b3bc64, whose layouts equal
       those of b3c4217 (section 9)
   * - 1.4
     - b5b06ea
     - ``abalone_tra-fix``, ``abalone_tra-eco-fix``, ``abalone_tra_e6``
     - SIGNOFF PASS, SIGNOFF PASS, and SIGNOFF FAIL on the mutant bar alone
     - ``make signoff`` on a clean clone of b5b06ea (section 12)

The base's RTL freeze is commit 3fb1373 for release 1.0 and commit
3e9113b from release 1.1 on. The derivative's RTL freeze is commit
023aa3d. Releases 1.3 and 1.4 leave ``rtl/`` and ``tb/`` as released and
apply their change as patches in ``eco/`` to a copy. Release 1.4 lays the
patched base out anew, so its layouts share no database with release 1.2.

Releases 1.0 and 1.1 still build from their commits, but their sign-off
lock check compares each checkout with the locked limits as they stand
now. Those hold the derivative's limits file, which the two commits lack
and which release 1.3 changed after release 1.2. ``signoff lock`` on a
checkout of e9c9b73, 1aec93a or 39659c4 therefore fails on
``signoff/abalone_tra_e6.limits.toml``, and ``make signoff`` there ends in
SIGNOFF FAIL with every other check not run.

2 Releases 1.0 and 1.1
======================

Release 1.0 delivers the base at RTL freeze and the timing ECO revision.
The ECO (*Abalone-TRA physical design*, section 9) is a sequence of stage
scripts in ``eco/`` on the base's routed database, with its own
constraints in ``eco/`` and its own sign-off configuration. It gives the
detector inputs and C1 outputs new port budgets and moves the pass-through
outputs to the east half of the south edge. Its route holds the wiring of
every net that it does not touch.

Release 1.1 changed the base's RTL for power with clock gates, and its
netlist was proved equal to release 1.0's with each gate read as an
enable (``make release-equiv``). The kit's DRC deck with its extra rules
(``sg13g2_maximal``) finished on release 1.1's base GDS in 9,526 s on 272
rules and found 4 markers of rule M2.c1, all inside the kit's two-port
SRAM cell ``RM_IHPSG13_2P_ROWDEC7``, which the block copies unchanged
(*Kit DRC rules beyond the main deck*, section 6). They are left as drawn.
The figures of both releases are in section 5.

3 Release 1.2
=============

Release 1.2 adds the six-engine derivative ``abalone_tra_e6``, built from
the same RTL with the engine count defined as 6 at build time (``make
VARIANT=e6``, ``designs/abalone_tra_e6.json``,
``signoff/abalone_tra_e6.toml``). Above two engines the dispatcher grants
a job to every free engine in one cycle, the alignment writer serves the
engines in turn and lets a held write pass its waiting head, and a port A
read goes straight to its track buffer when nothing waits (*Abalone-TRA
functional specification*, section 1). The derivative's outline, 3138.24 x
2241.54 um, was sized from the first synthesis of its RTL at 62% and
frozen with it. Its floorplan was judged at global route over thirteen
trials and keeps the base's macro arrangement, with the track-buffer
column 160 um from the west edge and the front ends beside it in the open
centre (*Floorplan of the six-engine derivative*, and *Abalone-TRA
physical design*, section 11). The findings of the derivative's review
(R25 to R29) and the open items of release 1.1 (R30 to R35) are closed or
recorded in the *Abalone-TRA design review*.

The base and its ECO keep release 1.1's logic, since everything new is
generated only for more than two engines. ``make release-equiv`` proves
the base's synthesized netlist equal to release 1.1's (commit 1aec93a).
It differs only in the names of two clock gates and two flags of the
alignment writer. The layouts of both revisions are release 1.1's, and the
GDS merge now moves one off-grid pin box of the kit's 1P SRAM by 1 nm
(*Abalone-TRA integration notes*, section 6).

The derivative's record run (``--record``, working checkout at commit
14d8006) passed every check but mutants, which caught 24 of the draw's 30
against a bar of 26 (*Sign-off of the base, the ECO revision and the
derivative*, section 7). The locked top-level bench runs unchanged on the
derivative, and the sign-off counts no other bench at a release, so the
item stood in ``signoff/pending``. Survivors 22, 26 and 31 sit in engines
3 to 5, to which the locked bench's runs give few jobs, survivor 4 in the
alignment writer's turns and survivor 7 in the wide grant's port order.
The project's own benches kill 4, 22, 26, 31 and the control survivor 91
from reset (``make mutant-benches``). Survivor 7 changes only which port
of a track buffer a job takes, so its reads come later with every output
word right (reasoning only, *Mutant bench runs*, section 6).

A clean clone of commit 39659c4 then ran ``make signoff``. Every own check
of the three layouts passed, and the release runs gave SIGNOFF PASS for
the base (31 passed) and the ECO (31 passed). The derivative's release run
passed 30 checks and failed on its mutant bar alone, so ``make signoff``
ended with "not signed off: abalone_tra_e6" (the same record, section
7.3). Release 1.2 is therefore not signed off for the derivative.

The strict antenna deck found no marker on release 1.2's final GDS of the
base (1,823 s) and of the derivative (3,624 s), and it was not run on the
ECO's GDS (*Antennas at the macros: strict deck*, section 4). The kit's
extra DRC deck was not run on release 1.2's GDS.

4 Release 1.3
=============

4.1 Change
----------

Release 1.3 fixes the record end (*Abalone-TRA functional specification*,
sections 3.5, 3.6 and 7.3). After a ``c1_ready`` stall of more than about
four intervals, releases 1.0 to 1.2 sent data set 0 and ended the record.
``rtl/`` and ``tb/`` stay as released, and the change is two patches in
``eco/`` that ``make fix-source`` applies to a copy in ``build/fix-src``.
The base (``abalone_tra-fix``) and the timing ECO's revision
(``abalone_tra-eco-fix``) take it as a functional ECO on their routed
release 1.2 databases, which ``make release-databases`` rebuilds with
their recorded DEF hashes. The derivative is rebuilt from the copy. The
stages are in ``eco/`` (patch, repair, route, a closing stage on the
routed and extracted layout, a second route of the nets that it changed,
final views), and their runs are in *Functional ECO stages, first trials*,
sections 5 to 7. The patched bench passes its 12 runs on the patched RTL
and fails on release 1.2's (*Testbench of release 1.3*). The cells that
the flow adds to the derivative after synthesis are counted by kind in
*Derivative: cells added after synthesis*.

4.2 Runs
--------

The three layouts were first built and run in the working checkout of
commit ec742ca, with DEF sha256 ``588b723f`` for ``abalone_tra-fix``,
``656f717d`` for ``abalone_tra-eco-fix`` and GDS ``eb6549ba`` for the
derivative. The commits up to b3c4217 leave these layouts unchanged.
Their record runs are in *Functional ECO stages, first trials*, section 7,
and in *Sign-off of the base, the ECO revision and the derivative*,
section 8.

A clone of commit 3b3bc64 then ran one clean ``make signoff`` (the same
record, section 9). It rebuilt the same layouts, with the DEF and GDS
hashes above and GDS ``8407599b`` and ``c1be18bf`` of the patched
revisions. The release runs gave SIGNOFF PASS for the derivative (30
passed, faults 4 of 4) and SIGNOFF FAIL for both patched revisions on the
ECO size goal alone (30 and 29 passed). Four of its own targets failed in
the make file itself, namely the patched revisions' activity power and the
report sets asked for release 1.2's revisions in place of release 1.3's.
They pass at commit b3c4217 on the same layouts. The bench mutants of the
patched copy fail on survivor 102, as listed. The report sets of the three
release runs are in ``runs/reports_1_3/``.

Release 1.3 signs off the derivative by the release run of that ``make
signoff``. ``abalone_tra-fix`` and ``abalone_tra-eco-fix`` are not signed
off, and what stays open is listed in ``signoff/pending`` and in the
README's open items.

A clean run of ``.ci/run`` on a clone of commit 340fc18, with an empty
home folder, took about 30 minutes beside two strict antenna runs (26
steps passed). Its three layouts of release 1.3 came out with the DEF and
GDS hashes above.

4.3 Figures
-----------

The table below gives the figures of release 1.3's three layouts. The
record runs were made in the working checkout of commit ec742ca and the
release runs in the clean ``make signoff`` of section 4.2, on the same
layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - ``abalone_tra-fix``
     - ``abalone_tra-eco-fix``
     - derivative
     - Source

   * - Setup, slow corner, func
     - +0.118 ns (sign-off), +0.245 ns by the ECO's own timing at nominal RC
     - +0.154 ns (sign-off), +0.246 ns own
     - +0.132 ns (sign-off)
     - sign-off ``slack`` (``--record`` runs), ``make fix-gate``,
       ``eco-fix-gate``

   * - Hold, fast corner
     - +0.010 ns (sign-off)
     - +0.006 ns (sign-off)
     - +0.086 ns (sign-off)
     - as above

   * - Router violations, antennas, wiring faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - ECO gate, layout gate

   * - ECO size, at most 1,500
     - 3,207 (listed)
     - 3,212 (listed)
     -
     - ECO gate, sign-off ``goals``

   * - Untouched nets rewired
     - 0
     - 0
     -
     - ECO gate

   * - Clock: insertion, skew, macro local skew (slow)
     - 2.618, 0.426, 0.186 ns
     - 2.618, 0.423, 0.195 ns
     - 2.692, 0.330, 0.113 ns
     - ``make fix-clock-check``, ``eco-fix-clock-check``, ``e6-clock-check``

   * - Scan, 16 chains
     - flushed, order kept
     - flushed, order kept
     - flushed
     - ``make fix-scan-flush``, ``eco-fix-scan-flush``, ``e6-scan-flush``

   * - Proof against the patched synthesis
     - EQUIVALENT (registers free, after the settling ticks)
     - EQUIVALENT
     - sign-off ``equiv`` and ``rtl`` pass
     - ``make fix-equiv``, ``eco-fix-equiv``

   * - Proof against release 1.2 outside the changed cones
     - EQUIVALENT (registers paired)
     - EQUIVALENT
     -
     - ``make fix-equiv-frozen``, ``eco-fix-equiv-frozen``

   * - Strict antenna deck
     - 0 markers (2,318 s)
     - 0 markers (2,165 s)
     - 0 markers (4,969 s)
     - ``checks/antenna_strict.py``

   * - Kit DRC, extra deck
     - 4 markers of M2.c1 on 272 rules, all in the kit's 2P SRAM cell (9,221
       s)
     - not run
     - the same 4 markers (13,473 s)
     - ``checks/drc_extra.py --deck extra``, *Kit DRC rules beyond the main
       deck*, section 8

   * - Derivative benches: latency with six jobs posted in one cycle (at
       most 11), full drop with every mark displaced (last job 468, first
       word 568)
     -
     -
     - 11 cycles worst, and 468 and 486 cycles
     - ``make e6-same-cycle-bench``, ``e6-full-drop-bench`` (CI run of
       commit 340fc18)

   * - Hand-off views
     - written
     - written
     - written
     - ``make fix-handoff``, ``eco-fix-handoff``, ``e6-handoff``, with the
       report sets in ``runs/reports_1_3/``

   * - Sign-off
     - ``--record``: SIGNOFF OPEN, 29 passed, open on the ECO size goal
       alone (listed). ``--release`` in ``make signoff``: SIGNOFF FAIL on
       that goal alone, 30 passed, faults 4 of 4
     - ``--record``: SIGNOFF OPEN, 29 passed, open on the ECO size goal
       alone (listed). ``--release`` in ``make signoff``: SIGNOFF FAIL on
       that goal alone, 29 passed (the configuration lists no fault)
     - ``--record``: SIGNOFF PASS, 29 passed (mutants 26 of 30, 16 of 20 in
       control logic). ``--release`` at commit 60542f1: SIGNOFF PASS, 31
       passed, faults 4 of 4, record 24 of 24. A first release run had
       caught 0 of 4 faults, which reached ``rtl/`` but not the patched copy
       that the derivative reads, until the configuration laid the copy anew
       after each fault. ``--release`` in ``make signoff``: SIGNOFF PASS, 30
       passed (lock not applicable outside the project folder), faults 4 of
       4, record 24 of 24
     - ``signoff/pending``, ``runs/signoff.csv``, *Sign-off of the base, the
       ECO revision and the derivative*, section 9

5 Figures of releases 1.0 to 1.2
================================

The table below sets the specification's targets against the figures of
releases 1.0 to 1.2. Release 1.0's figures come from the runs of ``make
signoff`` on a clean checkout of commit e9c9b73, release 1.1's from the
sign-off runs of commit 1aec93a, and the derivative's from its record run
at commit 14d8006, all recorded in *Sign-off of the base, the ECO revision
and the derivative*, unless the source names another run. The base and ECO
of release 1.2 have release 1.1's layouts and figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0 base
     - 1.0 ECO
     - 1.1 base
     - 1.1 ECO
     - 1.2 derivative
     - Source

   * - Power, sign-off workload, typical corner
     - at most 98.6 mW from release 1.1
     - 123.27 mW
     - 123.85 mW
     - 71.88 mW
     - 72.76 mW
     - 72.01 mW
     - sign-off ``power``

   * - Power, full-drop run, own script
     - compared between releases
     - 94.9 mW
     - 95.5 mW
     - 60.8 mW
     - 61.7 mW
     - 61.4 mW
     - ``make activity-power``, *Power breakdown*

   * - clk_core setup, slow corner, 5% OCV, 230 ps
     - 8 ns, slack >= 0
     - +0.182 ns (func), +1.117 ns (shift)
     - +0.161 ns, +1.117 ns
     - +0.249 ns (func), +0.734 ns (shift)
     - +0.248 ns (func), +0.732 ns (shift)
     - +0.085 ns (func), +2.445 ns (shift)
     - sign-off ``slack``

   * - Hold, 50 ps, every corner
     - slack >= 0
     - +0.074 ns fast
     - +0.074 ns fast
     - +0.047 ns fast, +0.231 ns slow
     - +0.049 ns fast, +0.231 ns slow
     - +0.055 ns fast, +0.239 ns slow
     - sign-off ``slack``

   * - clk_ring
     - 25 MHz, asynchronous
     - crossings pass
     - crossings pass
     - crossings pass
     - crossings pass
     - crossings pass
     - sign-off ``crossings``

   * - Detector input delay
     - 3.1 ns; ECO and derivative 3.85 ns
     - met
     - met
     - met
     - met
     - met
     - sign-off ``sdc``, ``slack``; ``make eco-budgets``

   * - C1 output delay (``c1_ready`` in: 3.2 ns)
     - 3.2 ns; ECO and derivative 4.0 ns
     - met
     - met
     - met
     - met
     - met
     - sign-off ``sdc``, ``slack``; ``make eco-budgets``

   * - Pass-through and ring budgets
     - 3.5 ns each way; 18 ns
     - met
     - met
     - met
     - met
     - met
     - sign-off ``sdc``, ``slack``

   * - Pass-through outputs
     - south edge, west half; ECO and derivative east half, same order
     - 19.68 to 1,371.36 um
     - 1,412.16 to 1,749.60 um
     - as 1.0
     - as 1.0
     - 1,588.80 to 1,921.44 um
     - ``make pin-order``, floorplan check, sign-off ``frozen``

   * - ECO size
     - at most 1,500 logic cells added, resized or moved
     -
     - 176
     -
     - 189
     -
     - sign-off ``frozen``, ``goals``

   * - ECO wiring
     - untouched nets keep their wires
     -
     - 27 rewired
     -
     - 0 rewired
     -
     - ``make eco-gate``

   * - Equivalence
     - final netlist equal to the RTL; ECO to frozen; base to the release
       before
     - proved
     - proved
     - proved, and equal to 1.0
     - proved
     - proved (RTL), base equal to 1.1
     - ``make equiv``, ``eco-equiv``, ``release-equiv``, sign-off ``equiv``

   * - Cells
     - about 96,000; derivative about 138,000, corrected to 161,000
     - 93,039 synthesized
     - base and 176
     - 92,718 synthesized
     - base and 189
     - 161,577 synthesized
     - sign-off ``size``, *Floorplan of the six-engine derivative*

   * - Clock gates
     -
     - 4
     - 4
     - 215
     - 215
     - 223
     - ``make gate-report``, ``e6-gate-report``

   * - Engines
     - 2; derivative 6
     - 2
     - 2
     - 2
     - 2
     - 6
     - ``ENGINE_COUNT``

   * - SRAMs
     - 12
     - 8 track buffers (2P 512x32), 4 alignment buffers (1P 512x64)
     - unmoved
     - same
     - unmoved
     - same
     - floorplan check, sign-off ``frozen``

   * - Recovery latency, engines idle
     - at most 11 cycles, also for six jobs posted in one cycle
     - 9 to 10 cycles
     - same RTL
     - 9 to 10 cycles
     - same RTL
     - 9 to 11 cycles
     - ``make recovery-bench``, ``e6-same-cycle-bench``

   * - Full drop, every mark displaced
     - derivative: last job 468 cycles, first word 568
     -
     -
     - 1,314, 1,332 cycles (nominal 1,248)
     - same RTL
     - 468, 486 cycles
     - ``make full-drop-bench``, ``e6-full-drop-bench``

   * - Throughput at C1
     - 1,875 byte pairs per 1,000 cycles
     - 1,875
     - 1,875
     - 1,875
     - 1,875
     - 1,875
     - sign-off ``bench`` (goal)

   * - Outline
     - 1.4 wide to 1 high
     - 2783.52 x 1988.28 um
     - unchanged
     - unchanged
     - unchanged
     - 3138.24 x 2241.54 um, 62.08%
     - floorplan check, sign-off ``goals``

   * - Insertion delay
     - at most 3.0 ns
     - 1.962 ns
     - 1.962 ns
     - 2.341 ns
     - 2.344 ns
     - 2.296 ns
     - ``make clock-check``, ``eco-clock-check``, ``e6-clock-check``

   * - Skew
     - at most 0.6 ns
     - 0.215 ns
     - 0.214 ns
     - 0.280 ns
     - 0.281 ns
     - 0.310 ns
     - as above

   * - Macro clock: local skew, slew
     - 0.2 ns each
     - 0.120, 0.079 ns
     - 0.120, 0.079 ns
     - 0.114, 0.080 ns
     - 0.115, 0.082 ns
     - 0.119, 0.081 ns
     - as above

   * - Static IR drop
     - 3% per rail
     - 0.109% VDD
     - 0.109% VDD
     - 0.107% VDD, 0.049% VSS
     - 0.095% VDD, 0.057% VSS
     - 0.117%
     - sign-off ``ir``

   * - DRC, LVS
     - clean, no waiver
     - pass (main rules)
     - pass (main rules)
     - pass (main rules)
     - pass (main rules)
     - pass (main rules)
     - sign-off ``drc``, ``lvs``

   * - Kit DRC with extra rules
     - clean
     - 16 off-grid markers in the kit's SRAM cell (main tables)
     - same
     - main deck: 0 markers on 590 rules; extra deck: 4 markers of M2.c1 on
       272 rules, in the kit's 2P SRAM cell
     - main deck: 0 markers
     - not run
     - ``make drc-extra``, *Kit DRC rules beyond the main deck*

   * - Router
     - no violation, no gcell edge over its tracks
     - 0 violations
     - 0 violations
     - 0 violations; 0 edges over tracks, 70 into reserve
     - 0 violations
     - 0 violations; 111 edges into reserve, every one with free tracks
     - ``checks/layout_gate.sh``, ``checks/eco_gate.sh``, global route gate

   * - Scan
     - 16 chains flushed
     - 18,501 flops
     - unchanged
     - 18,500 flops, through the gates
     - unchanged
     - 25,672 flops
     - ``make scan-flush``

   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - FAIL on mutants alone (listed)
     - *Sign-off of the base, the ECO revision and the derivative*

6 Make targets and CI
=====================

``make ci`` runs ``checks/ci.sh``, which holds these steps: the sign-off
command's lock, design, bench, coverage and mutant checks, the
recovery-path, register-ring and four-state benches, and the mutant bench
runs and proofs of the surviving mutants. The base flow then runs at full
size from synthesis through detailed routing, the final views and the GDS,
followed by the floorplan check, the sign-off command's early run on the
placed design and the layout gate (``checks/layout_gate.sh``). The gate
checks router violations, negative slack, unconstrained endpoints,
constraints that match nothing, unrouted nets and supplies in pieces,
against ``signoff/pending``. The clock-tree check runs at three corners,
the scan flush through all 16 chains of the final netlist, and the
equivalence proof of the final netlist against the RTL with ``scan_en``
held at 0. The ECO stages then run on the routed base through detailed
routing and the GDS, with the ECO gate (``checks/eco_gate.sh``: router,
antennas, slack at both corners, at most 1,500 cells changed, and the
wiring of every untouched net), the ECO budget check and the proof of the
ECO netlist against the frozen one. For the six-engine derivative CI runs
its recovery, same-cycle, full-drop and reset benches, its layout from
synthesis through detailed routing and the GDS, its floorplan check and
its layout gate. For release 1.3 it runs the sign-off command's function
checks on the patched copy, the functional ECO of both revisions through
detailed routing and the GDS, their ECO gates, their proofs and the scan
flush of both patched netlists. The derivative's steps run beside the
base's in a group of their own.

The table below gives the make targets.

.. list-table::
   :header-rows: 1

   * - Make target
     - What it builds

   * - ``synth``
     - synthesized netlist and cell count by unit

   * - ``floorplan``, ``scan``, ``pdn``
     - outline, macros and pins; scan flops; power grid

   * - ``global_place``, ``stitch``, ``place``
     - placement, scan chains by location, legal placement

   * - ``cts``, ``groute``, ``droute``, ``final``
     - clock trees, global route with repair, macro diodes and antennas,
       fill and detailed routing, repair on extracted wires and final views

   * - ``gds``, ``picture``, ``floorplan_picture``, ``doc-images``
     - merged GDS, with its kit cells compared against the kit's GDS; layout
       pictures; the floorplan picture; the pictures into ``doc/images``

   * - ``handoff``, ``eco-handoff``
     - views of each revision: GDS, LEF, Liberty and SPEF at three corners,
       SDC of each mode, netlist and pin order

   * - ``handoff-reports``, ``eco-handoff-reports``
     - short report set of each revision from its sign-off run (``fix-``,
       ``eco-fix-`` and ``e6-handoff-reports`` for release 1.3's layouts)

   * - ``report``, ``check``, ``clock-check``, ``scan-flush``, ``equiv``
     - placed timing and congestion; floorplan, clock-tree, scan and
       equivalence checks

   * - ``eco-pins``, ``eco-repair``, ``eco-route``, ``eco-final``,
       ``eco-gds``, ``eco``
     - timing ECO on the frozen base in ``build/eco``: ECO constraints and
       moved pins; port buffers, repair and incremental global route;
       detailed route and antennas; final views and cell changes; GDS; all
       of these with the pin order tables and the budget check

   * - ``eco-gate``, ``eco-equiv``, ``eco-budgets``, ``eco-clock-check``,
       ``pin-order``
     - ECO layout gate; proof of the ECO netlist against the frozen one; ECO
       port budgets against the base's in both modes; clock-tree check of
       the ECO; pin order tables of both revisions

   * - ``bench-all``, ``bench-random``, ``recovery-bench``, ``ring-bench``,
       ``four-state``
     - the project's own simulation runs; ``bench-random`` repeats every
       top-level run from two random register starts of the design

   * - ``defect-stats``
     - slip and burst residuals on the reference model

   * - ``antenna-strict``, ``drc-extra``
     - the stricter antenna deck and the kit's DRC deck with its extra rules
       on a final GDS (outside CI; ``drc-extra DRC_RESULTS=build/eco`` for
       the ECO)

   * - ``mutant-benches``, ``mutant-proofs``
     - bench runs that kill surviving mutants from reset, and proofs of
       those that change no output

   * - ``release-equiv``
     - proof of the base's synthesized netlist against release 1.1's,
       synthesized from commit 1aec93a, with clock gates read as enables
       (needs that commit in the clone; outside CI)

   * - ``gate-report``
     - clock gates of the final layout by kind: registers, enable slack,
       clock arrivals

   * - ``activity-power``, ``eco-activity-power``
     - power of a revision's final layout from one bench run's activity
       (``ACTIVITY_RUN``, full drop by default) on the final netlist

   * - ``signoff-function``, ``early``
     - the sign-off command's function checks; its early run on the placed
       design

   * - ``fix-source``, ``release-databases``
     - the patched copy in ``build/fix-src``; both release 1.2 databases
       checked by their DEF hashes

   * - ``fix-TARGET``, ``fix-eco``, ``fix-eco-TARGET``
     - release 1.4: any base target on the patched copy, its layout in
       ``build/fix`` and its timing ECO in ``build/eco-fix`` (for example
       ``fix-final``, ``fix-gds``, ``fix-clock-check``, ``fix-scan-flush``,
       ``fix-equiv``, ``fix-handoff``, ``fix-eco-gate``, ``fix-eco-equiv``,
       ``fix-eco-clock-check``, ``fix-eco-handoff``); the record, stall,
       stall-at-skew and displaced-job benches as ``fix-`` and ``e6-``
       targets. Release 1.3's functional ECO (``fix-layout``,
       ``eco-fix-layout`` and their gates, proofs and cone shares) runs at
       commit 29aadd4.

   * - ``cell-growth``
     - cells added after synthesis by kind, and the share of the crossbar's
       read buses (``e6-cell-growth`` for the derivative)

   * - ``e6-TARGET``
     - any target above for the six-engine derivative (``VARIANT=e6``, in
       ``build/e6``), such as ``e6-final``, ``e6-handoff``,
       ``e6-clock-check``; its own benches ``e6-same-cycle-bench``,
       ``e6-full-drop-bench``, ``e6-reset-bench`` (and ``reset-bench``,
       ``full-drop-bench`` for the base)

   * - ``signoff``
     - the base, its ECO and the derivative to GDS and their views, both
       release 1.2 databases and the functional ECO on each, the own checks
       of every layout (among them ``release-equiv``, ``gate-report``, the
       mutant targets and the power of the full-drop run), the sign-off
       command's run of ``abalone_tra-fix``, ``abalone_tra-eco-fix`` and the
       derivative (``SIGNOFF_FLAGS``, ``--release`` by default) and their
       report sets; fails unless all pass and all three verdicts are SIGNOFF
       PASS

7 Pictures
==========

The pictures in ``doc/images`` are written by ``make doc-images`` (and
``make e6-doc-images`` for the derivative) from the layouts below. No
picture of a release 1.3 layout has been drawn.

=====================  ====================================================
Picture                Layout
=====================  ====================================================
``floorplan.png``      placed base of release 1.1, by
                       ``flow/floorplan_picture.tcl``: track-buffer pairs
                       in the west column and the south-east corner,
                       alignment buffers in the east middle, placement
                       density, pin groups on their edges and the
                       pass-through bus from the north edge to the south
                       edge
``layout.png``         routed base of release 1.1, which release 1.2 kept
``floorplan_e6.png``   placed derivative of release 1.2
``congestion_e6.png``  global route congestion of the derivative of release
                       1.2
``layout_e6.png``      routed derivative of release 1.2
=====================  ====================================================
