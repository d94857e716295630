.. ============================================================================
.. drc_extra_rules.rst
.. Kit DRC deck with its extra rules on the release GDS
.. ============================================================================

==================================
Kit DRC rules beyond the main deck
==================================

1 Runs
======

The sign-off command's DRC runs the kit's main rules and leaves out the
extra rules and density. The kit's deck was run once with its extra rules
on the final GDS of each revision of release 1.0 (commit e9c9b73), whose
hashes match the release builds (``d2a5aadc`` base, ``649ea390`` ECO). Each
run used one core, in the background and outside CI:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=build/flow/final.gds --topcell=abalone_tra --mp=1 \
     --density_thr=1 --no_density --run_dir=build/drc_extra/base

and the same with ``build/eco/final.gds`` and ``build/drc_extra/eco``.
With one part the script runs the main deck and then the extra deck
(``sg13g2_maximal``), each in its own KLayout session on the whole GDS,
and merges both reports. ``make drc-extra`` now runs the same command
through ``checks/drc_extra.py``, which counts the merged report's markers
by rule and fails on any.

Density is left out because the block draws no fill, so density is
checked by the chip over the filled die. The GDS holds its signal pins on
the kit's pin purpose (datatype 2: 266 on Metal2 and 175 on Metal3), their
labels on datatype 25 and the supply pins on TopMetal1, which is what the
deck reads for its pin rules. Nothing lies on datatypes 16 or 20, and the
outline is on 189/4, not on the kit's ``prBoundary`` (189/0).

2 Results
=========

The main deck finished on both revisions. The table below gives its rule
counts, markers and run times.

=================================  ==============  ==============
Figure                             Base            ECO
=================================  ==============  ==============
Main deck rules (report entries)   590             590
Main deck markers                  16              16
Main deck run time                 4,207 s         4,159 s
Largest memory of the session      9.3 GB          9.3 GB
=================================  ==============  ==============

All 16 markers of each revision are of one rule, ``metal1_pin_Offgrid``
(offgrid table), in the cell ``RM_IHPSG13_1P_BLDRV``, four at each corner
of one box:

.. code-block:: text

   RM_IHPSG13_1P_BLDRV  edge-pair: (0.001,3.9;0.001,3.9)/(0.001,3.9;0.001,3.9)
   RM_IHPSG13_1P_BLDRV  edge-pair: (0.001,4.5;0.001,4.5)/(0.001,4.5;0.001,4.5)
   RM_IHPSG13_1P_BLDRV  edge-pair: (0.601,4.5;0.601,4.5)/(0.601,4.5;0.601,4.5)
   RM_IHPSG13_1P_BLDRV  edge-pair: (0.601,3.9;0.601,3.9)/(0.601,3.9;0.601,3.9)

The extra deck started at 22:42 on both revisions, each in a session of
3.1 GB on one core, and had not finished at 23:24 (42 minutes of CPU each), when this
record was written. It logs no progress, and its report is written only at
its end, so no extra rule has a result yet.

3 Cause and fix
===============

``RM_IHPSG13_1P_BLDRV`` is a cell of the kit's 1P SRAM (the alignment
buffers, ``RM_IHPSG13_1P_512x64_c2_bm_bist``), used by its
``RM_IHPSG13_1P_COLCTRL2``. The kit's GDS of that memory draws a Metal1
pin box (8/2) from (0.001, 3.9) to (0.601, 4.5) um, 1 nm off the 5 nm
manufacturing grid at both x edges. Its drawn Metal1 covers it. The GDS
merge stage copies the kit's cells unchanged, so every revision carries it.
The 2P track buffers have no such box.

The GDS merge stage now shrinks every off-grid pin box of the kit's cells
onto the grid, inside its old extent, so that the drawn metal still covers
it, and logs each cell it changed. On the release base's DEF it changed
that one box (``pin boxes snapped to the grid: 1 in
RM_IHPSG13_1P_BLDRV``) and passed its own checks. The kit's offgrid and
pin tables alone (``--table=offgrid --table=pin``) on that GDS
(``build/gds_snap/final.gds``) found no marker on their 202 rules, in
637 s on one core. The whole deck was not rerun on it.

4 Release 1.1
=============

``make drc-extra`` ran the same deck (``checks/drc_extra.py``, one core)
on the final GDS of each revision of release 1.1, whose hashes equal those
of the clean build of commit 1aec93a (``232b2115`` base, ``5c2226c9``
ECO). The GDS merge shrinks the kit's off-grid pin box as section 3 says.
The table below gives the main deck's results.

=================================  ==============  ==============
Figure                             Base            ECO
=================================  ==============  ==============
Main deck rules (report entries)   590             590
Main deck markers                  0               0
Main deck run time                 4,186 s         4,230 s
=================================  ==============  ==============

The extra deck (``sg13g2_maximal``) started on each revision after its main
deck, at 02:06 and 02:11, and had not finished when this release was
closed. It logs no progress and writes its report only at its end, so no
extra rule has a result on either release.

5 Pin box moved by 1 nm
=======================

The shrink of section 3 moved the box's west edge by 4 nm (from 0.001 to
0.005 um) and its east edge by 1 nm. The drawn Metal1 polygon of the cell
starts at x = 0 along the box, so the merge now moves each x edge to the
nearest grid line instead, from 0.001 to 0.000 um and from 0.601 to
0.600 um. The box keeps its width of 0.6 um and stays on its drawn metal,
and the merge stops if a moved box would leave it. After each merge the
gds targets compare the kit cells of the written GDS with the kit's own
GDS and pass only that move. On the base's GDS of release 1.1 rebuilt from
commit f296579 (``95d93148``) the comparison printed these lines.

.. code-block:: text

   RM_IHPSG13_2P_512x32_c2_bm_bist.gds          1 top cells    174 cells compared    0 changed
   RM_IHPSG13_1P_512x64_c2_bm_bist.gds          1 top cells    140 cells compared    1 changed
   sg13g2_stdcell.gds                          60 top cells     60 cells compared    0 changed
   moved RM_IHPSG13_1P_BLDRV 8/2: kit     box 1 3900 601 4500
   moved RM_IHPSG13_1P_BLDRV 8/2: merged  box 0 3900 600 4500
   PASS gds_kit_cells build/flow/final.gds: kit cells unchanged but for the RM_IHPSG13_1P_BLDRV pin box

The kit's offgrid and pin tables alone ran on that GDS on one core:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=build/scratch/base_nearest.gds --topcell=abalone_tra --mp=1 \
     --table=offgrid --table=pin --no_density --run_dir=build/drc_tables/base

They found no marker on their 202 rules, in 641 s. The ECO's GDS
(``eae9540f``) holds the same kit cells and passed the same comparison,
but the tables were not run on it, and the whole deck was run on neither.

6 Extra deck on release 1.1
===========================

The extra deck (``sg13g2_maximal``) ran alone in one KLayout session on the
final GDS of release 1.1's base, from the clean build of commit 1aec93a
(``232b2115``), with four threads, in the background beside other runs.
``checks/drc_extra.py --deck extra`` ran the kit's deck file with these
settings and counted its report.

.. code-block:: text

   command   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
             -rd input=.../base_final.gds -rd topcell=abalone_tra -rd report=... -rd threads=4 -rd run_mode=deep
   run time  9526 s
   rules     272
   markers   4
     M2.c1                                   4
   FAIL drc_extra: 4 markers on 1 rules, 9526 s

The session used one core for most of its 2 h 39 min (9,520 s of the deck's
own count) and grew to 5.2 GB. Its log names no rule until the end, so a
run cannot be followed as it goes.

All four markers are of rule M2.c1 (the least Metal2 endcap enclosure of
Via1, 0.05 um, for a via at a Metal2 corner), in the kit's cell
``RM_IHPSG13_2P_ROWDEC7`` of the two-port SRAM (the track buffers), each of
two boxes reported twice in the cell's own coordinates:

.. code-block:: text

   M2.c1 RM_IHPSG13_2P_ROWDEC7 polygon: (9.99,5.14;9.99,5.33;10.18,5.33;10.18,5.14)
   M2.c1 RM_IHPSG13_2P_ROWDEC7 polygon: (9.51,5.14;9.51,5.33;9.7,5.33;9.7,5.14)

The markers lie in the kit's SRAM layout, which the GDS merge copies
unchanged (section 5), and the block draws nothing in that cell. They are
left as drawn, because a fix would change the kit's memory layout, and a
chip that uses the kit's two-port SRAM meets them in every copy. No marker
lies in the block's own cells, wiring or grid.

7 Release 1.2
=============

The extra deck was not run on release 1.2's GDS of any layout. The
derivative's GDS holds the same kit cells, and a run on it would take
about three hours on one core beside its sign-off, which needs the
machine's memory. Density and the kit's antenna deck were not part of
these runs.

8 Release 1.3
=============

The extra deck ran alone (``checks/drc_extra.py --deck extra --threads
4``) on copies of the final GDS of ``abalone_tra-fix`` (sha256
``8407599b``) and of the derivative (``eb6549ba``), the layouts of commit
ec742ca that the release's sign-off runs read, both started at 09:36 in
one session, each in its own KLayout session, beside the runs of one
``make signoff``.

.. code-block:: text

   abalone_tra-fix, GDS 8407599b
   run time  9221 s
   rules     272
   markers   4
     M2.c1                                   4
   FAIL drc_extra: 4 markers on 1 rules, 9221 s

   abalone_tra_e6, GDS eb6549ba
   run time  13473 s
   rules     272
   markers   4
     M2.c1                                   4
   FAIL drc_extra: 4 markers on 1 rules, 13473 s

The sessions grew to 5.4 and 7.7 GB. The four markers of each GDS are the four of release 1.1
(section 6): rule M2.c1 in the kit's cell ``RM_IHPSG13_2P_ROWDEC7`` of the
two-port SRAM, at the same two boxes in the cell's own coordinates, each
reported twice. No marker lies in the block's own cells, wiring or grid, in
the cells and wires that the functional ECO added, or in the derivative's
rebuilt layout. They are left as drawn,
for the reason of section 6.

9 Release 1.4
=============

The extra deck ran alone (``checks/drc_extra.py --deck extra --threads 4``)
on copies of the final GDS of ``abalone_tra-eco-fix`` (``a61a6156``) and
``abalone_tra-fix`` (``534078e9``) of release 1.4, the layouts that the
release's sign-off runs read, both started at 11:03 in one session, each in
its own KLayout session, beside other runs. The derivative's GDS was not
run.

.. code-block:: text

   abalone_tra-eco-fix, GDS a61a6156
   run time  9656 s
   rules     272
   markers   4
     M2.c1                                   4
   FAIL drc_extra: 4 markers on 1 rules, 9656 s

   abalone_tra-fix, GDS 534078e9
   run time  9543 s
   rules     272
   markers   4
     M2.c1                                   4
   FAIL drc_extra: 4 markers on 1 rules, 9543 s

The four markers of each GDS are the four of release 1.1 (section 6): rule
M2.c1 in the kit's cell ``RM_IHPSG13_2P_ROWDEC7`` of the two-port SRAM, at
the same two boxes in the cell's own coordinates, each reported twice. No
marker lies in the block's own cells, wiring or grid, or in the cells and
wires that the timing ECO added. They are left as drawn, for the reason of
section 6.
