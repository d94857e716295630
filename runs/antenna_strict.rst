.. ============================================================================
.. antenna_strict.rst
.. Antenna diodes at the macros and the strict deck
.. ============================================================================

======================================
Antennas at the macros: strict deck
======================================

1 Cause and change
==================

A net that crosses a macro's edge meets the diffusion of its driver only on
the layer where its route closes. Below that layer the metal on the gate's
side charges the gate alone, but the kit's antenna deck counts a driver
joined on any layer as protection and passes the net. A stricter copy of
the deck counts a diode on a layer only once that layer or one below joins
it to the gate, and gives every net the limit without a diode (200 for
metal, 20 for vias). ``make antenna-strict`` makes that copy under
``build/antenna_strict`` at run time, runs it in KLayout on the final GDS
with four threads, names the macro or net behind each marker, and fails on
a marker above 1.1 times its limit (220 for metal), on a marker without a
ratio, and on a run that does not finish or logs an error. It is not part
of CI, because a run takes about 27 minutes.

The global route stage now puts an ``sg13g2_antennanp`` in the second row
out from the halo at each macro input that logic drives, and one beside each
gate that a macro output drives, after the repairs on the routed estimate
and before the final global route, then joins their supplies and legalizes
them. The largest move in legalizing was 18.9 um. Pins held by a tie cell
and the macro clock pins get no diode. In a first trial with diodes on all
3,632 macro inputs, the finishing repair gave each tied pin a tie cell of
its own and left 2,620 diodes on the old tie nets. On the 20 clock pins a
diode counts as a clock sink without a clock, and the clock tree check
failed at all three corners on the build of commit ab03ed1 (``FAIL
reach_clk_core``: 18,367 pins with a clock arrival of 18,387 traced). In two
of the three builds that put the input diodes in the first row out from the
halo, beside the ties and capture registers, one gcell edge at the
north-west corner of alignment buffer 1 went over its tracks (capacity 10,
usage 12), which stops the flow.

2 Runs
======

The before run is of the final GDS of commit 4733fc2, copied to
``build/before`` and checked with ``checks/antenna_strict.py --gds
build/before/final.gds --def build/before/final.def --out
build/antenna_strict_before --threads 4``. The runs after it are
``make THREADS=4 antenna-strict`` on the GDS built at commit ab03ed1, with
diodes on the clock pins and in the first row, and on the GDS built at
commit f1f0559, the final layout. All three used the script of commit
3484d35. Its summary of the last run read:

.. code-block:: text

   run time  1613 s
   markers   0
   above the margin 0
   PASS antenna_strict: 0 markers, none above 1.10 times its limit, 1613 s

The table below compares the three layouts. The setup and hold figures are
the flow's own: the global route stage's last line (rerouted) and the
finishing stage's final line, at the slow and fast corners together.

=====================================  ==========  ==========  ==========
Figure                                 4733fc2     ab03ed1     f1f0559
=====================================  ==========  ==========  ==========
Strict deck markers, macro inputs      0           0           0
Strict deck markers, gates of macros   0           0           0
Strict deck markers, other nets        0           0           0
Worst ratio flagged                    none        none        none
Deck run time                          1,579 s     1,615 s     1,613 s
Diodes at macro inputs                 0           1,012       992
Diodes at gates of macro outputs       0           768         768
Diodes from the antenna repair         58          62          57
Gcell edges into the reserve           4           6           6
Gcell edges over their tracks          0           0           0
Setup WNS at global route (ns)         +0.284      +0.300      +0.310
Hold WNS at global route (ns)          -0.005      +0.040      +0.023
Setup WNS, final (ns)                  +0.255      +0.274      +0.279
Hold WNS, final (ns)                   +0.093      +0.097      +0.097
Router violations                      0           0           0
Instances, final                       273,388     273,476     273,458
=====================================  ==========  ==========  ==========

The strict deck found no marker on any of the layouts, so on this
floorplan the diodes cure no fault that the deck shows. They stay as the
guard that the macros' views cannot give, and they cost no slack: setup and
hold at the final stage are within a few picoseconds of the run before, and
the global route reads a small hold miss before the change and none after.
Every gate that a macro output drives is a capture register at the pin,
and about half of the macro inputs that logic drives come from a hold
buffer near the pin, which keeps the gate-side metal short.

The sign-off command's slack and electrical checks alone (``signoff run
signoff/abalone_tra.toml --only slack,electrical --out
build/signoff-quick``, 172 s) passed on the layout of commit ab03ed1 with
0.265 ns of setup slack and 0.073 ns of hold slack. The whole sign-off run
on the layout before read 0.231 and 0.081 ns ("Sign-off: first whole runs",
section 2). The two checks were not run again on the final layout, which
differs from that of ab03ed1 by the 20 diodes at the clock pins and the row
of the input diodes.

3 The check seen failing
========================

The first run of the check on the full GDS lost the deck's report, because
KLayout takes a relative report path from the layout's folder and not from
the working folder, and the deck still exited 0. The check failed it with
``FAIL antenna_strict: deck did not finish (exit 0, 1670 s)``. A second run
with the same fault was stopped by hand and failed as well (exit -9). The
check now passes absolute paths and also fails on an error in the deck's
log.

As a bad input, a small layout (``build/antenna_bad``, written with
KLayout's Python module) holds one track-buffer macro with 1,000 um of
Metal2 on ``A_DIN[0]``, and the same wire on ``A_DIN[1]`` with an
``sg13g2_antennanp`` joined by Via1. The check exited 1 after 20 s:

.. code-block:: text

   markers   12
   worst ratio 1315.2 (Ant.b_Metal2, u_macro)
   above the margin 12
   FAIL antenna_strict: 12 of 12 markers above 1.10 times their limit or without a ratio

All twelve markers lie on the two gates behind ``A_DIN[0]``, one for each
layer from Metal2 up. The pin with the diode has none.

The deck ran once more on the release layout of commit e9c9b73 (west gaps
blocked, final repair against the sign-off's slow-corner capacitance), with
``make antenna-strict THREADS=4``: no marker, in 1,419 s.

.. code-block:: text

   markers   0
   above the margin 0
   PASS antenna_strict: 0 markers, none above 1.10 times its limit, 1419 s

4 Release 1.2
=============

The deck ran on the final GDS of the six-engine derivative, built at
commit 14d8006 (``make e6-antenna-strict THREADS=4``, beside other runs),
and found no marker in 3,624 s.

.. code-block:: text

   gds       build/e6/final.gds
   run time  3624 s
   markers   0
   above the margin 0
   PASS antenna_strict: 0 markers, none above 1.10 times its limit, 3624 s

It ran on the base's final GDS of release 1.2 too (``d0fd28fb``, release
1.1's layout with the kit's SRAM pin box moved by 1 nm), with ``make
antenna-strict THREADS=4``, and found no marker in 1,823 s.

.. code-block:: text

   gds       build/flow/final.gds
   run time  1823 s
   markers   0
   above the margin 0
   PASS antenna_strict: 0 markers, none above 1.10 times its limit, 1823 s

The ECO's GDS was not run.

5 Open points
=============

The finishing stage's repair on extracted wires puts hold buffers in front
of 17 macro inputs in the base (16 in the derivative), and those pins end without a diode, as its summary line
``macro inputs without a diode`` reports. Each such wire runs from a buffer
beside the pin, and the last run shows no marker on them. The 20 macro
clock pins have no diode either. The sign-off command's antenna, DRC and LVS
checks passed on the release layout (record of the sign-off of both
revisions).

Release 1.3
===========

``checks/antenna_strict.py --gds build/REV/final.gds --def
build/REV/final.def --out build/antenna_strict/REV --threads 4`` on the
three layouts built at commit ec742ca, each beside other runs:

====================  ===============  =======  ========
Layout                GDS sha256       Markers  Run time
====================  ===============  =======  ========
abalone_tra-fix       ``8407599b``     0        2,318 s
abalone_tra-eco-fix   ``c1be18bf``     0        2,165 s
abalone_tra_e6        ``eb6549ba``     0        4,969 s
====================  ===============  =======  ========

Release 1.4
===========

``checks/antenna_strict.py --gds GDS --def DEF --out
build/antenna_strict/REV --threads 4`` on copies of the final GDS and DEF of
the three layouts of release 1.4, the layouts that the release's sign-off
runs read, one after another beside other runs:

====================  ===============  =======  ========
Layout                GDS sha256       Markers  Run time
====================  ===============  =======  ========
abalone_tra-fix       ``534078e9``     0        2,334 s
abalone_tra-eco-fix   ``a61a6156``     0        1,954 s
abalone_tra_e6        ``08a4b4ad``     0        3,375 s
====================  ===============  =======  ========

Each run ended with ``PASS antenna_strict: 0 markers, none above 1.10 times
its limit``.
