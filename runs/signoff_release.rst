.. ============================================================================
.. signoff_release.rst
.. Sign-off runs of both revisions, releases 1.0 and 1.1
.. ============================================================================

==============================================================
Sign-off of the base, the ECO revision and the derivative
==============================================================

Sections 1 to 5 record release 1.0 (commit e9c9b73), and section 6
release 1.1.

1 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
e9c9b73, with an empty build folder, on 15 cores. It built the base to GDS
and its views, ran the ECO on the base's routed database, ran the project's
own checks of both revisions, and ran the sign-off command once on each
configuration with ``--record``, which wrote ``runs/signoff.csv``. It took
2,722 s and ended with this line.

.. code-block:: text

   make signoff: SIGNOFF PASS for both revisions and every own check passed

The two verdicts were these. The clone has no locked limits beside it, so
the lock check had nothing to compare there. The same limits file passes
the lock check in the project's own checkout (section 4).

.. code-block:: text

   SIGNOFF PASS abalone_tra-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS abalone_tra-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks of that run all passed: floorplan check, recovery-path bench
(9 to 10 cycles), four-state run, clock-tree check of each revision at three
corners, scan flush of 16 chains, equivalence proof of the base netlist
against the RTL (18 s), ECO gate, proof of the ECO netlist against the
frozen one (2 s), and the views and report sets of both revisions. The base
final DEF of the clone (sha256 d396c61d...) and the ECO's (8371408e...)
equal those of the project's own build, so the layouts repeat.

2 Figures
=========

The table below gives the sign-off figures of both revisions from those two
runs. Slack is in ns, at the slow corner (1.08 V, 125 C, max RC) and the
fast corner (1.32 V, -40 C, min RC), with 5% derates.

===============================  ==============  ==============
Figure                           Base            ECO
===============================  ==============  ==============
func setup, slow                 +0.182          +0.161
func setup, fast                 +3.443          +3.283
shift setup, slow                +1.117          +1.117
shift setup, fast                +5.279          +5.279
func hold, slow                  +0.246          +0.246
func hold, fast                  +0.074          +0.074
shift hold, fast                 +0.074          +0.074
clock latency, mean              1.916 ns        1.918 ns
clock skew                       0.249 ns        0.247 ns
power, workload, typical         123.27 mW       123.85 mW
static drop, VDD / VSS           0.109%, 0.072%  0.109%, 0.072%
wire length                      8,234,302 um    8,305,467 um
cell area                        2.1017 mm2      2.1032 mm2
router violations, DRC           0, 0            0, 0
cells added, resized, moved      (base)          176, 0, 0
nets rerouted                    (base)          336
===============================  ==============  ==============

The ECO added 43 ``sg13g2_buf_1``, 109 ``sg13g2_buf_2``, 16
``sg13g2_inv_1`` and 8 ``sg13g2_inv_2``: a buffer beside each of the 133
moved pins and repeaters on the long nets from the second register stage in
the front-end strip. No cell of the base moved, changed size or was
removed, and the frozen check found logic, clock tree, placement, ports, pin
order, outline and TopMetal1 unchanged. The ECO's func setup at the slow
corner fell by 21 ps on the same crossbar-to-engine path as the base's,
whose cells the ECO did not touch; the cause was not traced. At the fast
corner the worst func setup path now starts at a detector input, whose
budget grew by 0.75 ns.

3 Fixes before these runs
=========================

The first whole run on the layout with displaced jobs (commit 7639fcc)
failed one item of the electrical check.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 306 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer24360/X 310.8 fF (at most 300)

The flow repairs limits on its own extraction, which is nominal, while the
sign-off's slow corner reads 12% more wire capacitance. A margin of 12% on
the global route's capacity repair fixed that pin but moved a long net of
weak gates, which then missed setup by 13 ps at the sign-off's slow corner
while the flow read 0.30 ns of slack: the flow's final reports had timed
the routed design without its wires, since the extraction fills the
database and the timer reads wires only from SPEF. That margin was taken
back. The final stage now repairs against a run-time copy of the slow cell
view with every capacitance limit divided by 1.12, prices every net exactly,
and reads the wires back through SPEF for its reports. The repair then
found three pins at or over those limits, resized three cells and added one
buffer, and the sign-off's
electrical and slack checks passed with +0.182 ns of setup and +0.074 ns of
hold.

4 Release runs
==============

Each release run below ran in the project's own checkout on the same
layouts, with the figures of section 2 as the record.

Both passed. The base's release run also planted the four faults of the
review's high findings (``c1_ready`` registered, no displaced job, a read
stage in the recovery path, a missed mark that erases nothing), and each
failed its bench run as listed.

.. code-block:: text

   signoff run signoff/abalone_tra.toml --release            1,315 s
   PASS  lock         2 of 2 items passed
   PASS  faults       4 of 4 items passed, 302 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS abalone_tra-base: 31 passed; not applicable: frozen, rebuilt, levels

   signoff run signoff/abalone_tra_eco.toml --release        1,143 s
   PASS  frozen       8 of 8 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS abalone_tra-eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal those of section 2. The fault copies lack 77 built
files of over 1 MB, as the command notes for a project over 3 GB; the four
faults need only the RTL and the bench.

5 Not run
=========

The kit's extra DRC rules and density checks were not run (the
configuration's ``[decks]`` section gives the reason), and no metal fill is
drawn. The sign-off's rtl check settles 12 of 59,434 compare points by
20,000 random cycles, not by proof.

6 Release 1.1
=============

6.1 Runs
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
1aec93a, with an empty build folder, on 15 cores. It built both revisions
to GDS and their views, ran the project's own checks (among them the proof
against release 1.0's netlist, the gate report, the mutant benches and
proofs, and the power of the full-drop run on both layouts), ran the
sign-off command with ``--record`` on each configuration, which wrote
``runs/signoff.csv``, and wrote the report sets. It took 3,534 s and
ended with this line.

.. code-block:: text

   make signoff: SIGNOFF PASS for both revisions and every own check passed

The verdicts of the recorded runs and of the release runs that followed in
the same clone, on the same layouts, were these.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record (clean clone of 1aec93a)    3,534 s
   SIGNOFF PASS abalone_tra-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS abalone_tra-eco: 30 passed; not applicable: rebuilt, levels, faults, record

   signoff run signoff/abalone_tra.toml --release                    1,472 s
   PASS  lock         3 of 3 items passed
   PASS  faults       4 of 4 items passed, 343 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS abalone_tra-base: 31 passed; not applicable: frozen, rebuilt, levels

   signoff run signoff/abalone_tra_eco.toml --release                1,220 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS abalone_tra-eco: 31 passed; not applicable: rebuilt, levels, faults

The base's release run planted the four faults of the review's high
findings in the gated RTL, and each failed its bench run. The base's final
DEF (sha256 61fcc0a1...) equals that of the project's own build.

6.2 Figures
-----------

The table below gives the sign-off figures of both revisions of release
1.1 from the recorded runs. Slack is in ns, at the slow corner (1.08 V,
125 C, max RC) and the fast corner (1.32 V, -40 C, min RC), with 5%
derates.

===============================  ==============  ==============
Figure                           Base            ECO
===============================  ==============  ==============
func setup, slow                 +0.249          +0.248
func setup, fast                 +3.341          +3.056
shift setup, slow                +0.734          +0.732
shift setup, fast                +5.090          +5.090
func hold, slow                  +0.231          +0.231
func hold, fast                  +0.047          +0.049
shift hold, fast                 +0.047          +0.049
clock latency, mean              2.293 ns        2.302 ns
clock skew                       0.299 ns        0.299 ns
power, workload, typical         71.88 mW        72.76 mW
clock power                      15.74 mW        15.80 mW
sequential power                 31.29 mW        31.31 mW
static drop, worst rail          0.107%          0.095%
wire length                      8,646,564 um    8,725,932 um
cell area                        2.1891 mm2      2.1910 mm2
router violations, DRC           0, 0            0, 0
===============================  ==============  ==============

The ECO added 10 ``sg13g2_buf_1``, 140 ``sg13g2_buf_2`` and 39
``sg13g2_buf_4`` and removed 76 decap cells to make room for them. No cell
of the base moved or changed size. Its route held the wiring of every net
that it did not touch.

6.3 Worst paths
---------------

The excerpts below are cut by ``flow/path_excerpts.py`` from the timing
reports of the recorded runs: for each mode, the worst setup path at the
slow corner and the worst hold path at the fast corner, with the first
and last rows of the data arrival. A line under each says what limits it.

Base:

.. code-block:: text

   func, setup, slow_1p08V_125C: worst slack 0.249 ns

   Startpoint: u_dispatcher.waiting[3]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_dispatcher.grant_history[99]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0852    0.0037    2.3988 ^ u_dispatcher.waiting[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        7   36.6575    0.2458    0.5098    2.9086 ^ u_dispatcher.waiting[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        3    9.5819    0.0794    0.2181    3.1267 ^ fanout48612/X (sg13g2_buf_1)
        ... 27 more rows ...
        1    5.5392    0.1657    0.2677    9.5176 v _144139_/Y (sg13g2_nand3_1)
                       0.1657    0.0003    9.5179 v u_dispatcher.grant_history[99]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.5179   
   ...
                                           0.2492   slack (MET)


Limited by logic depth: the dispatcher's grant selection, 30 stages with no slew over 0.46 ns.

.. code-block:: text

   func, hold, fast_1p32V_m40C: worst slack 0.047 ns

   Startpoint: u_align_writer.ram_address[18]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: gen_align_buffer[2].u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0349    0.0011    0.9448 ^ u_align_writer.ram_address[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.1062    0.0391    0.1371    1.0819 ^ u_align_writer.ram_address[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   21.6013    0.0620    0.0768    1.1587 ^ rebuffer43791/X (sg13g2_buf_1)
        ... 3 more rows ...
        2   11.4698    0.0357    0.0540    1.5394 ^ hold57477/X (sg13g2_buf_1)
                       0.0477    0.0007    1.5401 ^ gen_align_buffer[2].u_ram.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5401   
   ...
                                           0.0473   slack (MET)


Limited by the alignment buffer's hold time at its address pins, met with one delay cell at the flow's hold margin of 0.05 ns. The shift mode's worst hold path is the same.

.. code-block:: text

   shift, setup, slow_1p08V_125C: worst slack 0.734 ns

   Startpoint: rst_core_n (input port)
   Endpoint: det_valid_pin[10]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1   16.4839    0.0511    0.0231    0.0231 ^ rst_core_n (in)
        1    3.9265    0.0408    0.1100    0.1332 ^ input18546/X (sg13g2_buf_1)
        ... 42 more rows ...
        4   67.7571    0.1288    0.2512    7.0225 ^ load_slew56187/X (sg13g2_buf_4)
                       0.1300    0.0104    7.0329 ^ det_valid_pin[10]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           7.0329   
   ...
                                           0.7339   slack (MET)


Limited by the reset distribution: ``rst_core_n`` reaches the detector input registers through the mux and the reset tree with repair's repeaters between its levels, against the 8 ns maximum delay of the reset ports.

ECO:

.. code-block:: text

   func, setup, slow_1p08V_125C: worst slack 0.248 ns

   Startpoint: gen_track_buffer[2].u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: gen_track_buffer[2].u_ram.a_capture[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   35.0284    0.0776    0.0498    0.0498 ^ clk_core (in)
        ... 13 more rows ...
        2   11.7559    0.0818    6.9424    9.4642 ^ gen_track_buffer[2].u_ram.u_macro/A_DOUT[1] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                       0.0614    0.0005    9.4647 ^ gen_track_buffer[2].u_ram.a_capture[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.4647   
   ...
                                           0.2479   slack (MET)


Limited by the track buffer's own access time, 6.94 ns from its clock to ``A_DOUT`` at the slow corner.

.. code-block:: text

   func, hold, fast_1p32V_m40C: worst slack 0.050 ns

   Startpoint: u_align_writer.ram_address[18]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: gen_align_buffer[2].u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0349    0.0011    0.9475 ^ u_align_writer.ram_address[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   10.1062    0.0391    0.1371    1.0846 ^ u_align_writer.ram_address[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   21.6013    0.0620    0.0768    1.1614 ^ rebuffer43791/X (sg13g2_buf_1)
        ... 3 more rows ...
        2   11.4698    0.0357    0.0540    1.5421 ^ hold57477/X (sg13g2_buf_1)
                       0.0477    0.0007    1.5428 ^ gen_align_buffer[2].u_ram.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5428   
   ...
                                           0.0495   slack (MET)


The same path as the base's, which the ECO did not touch. The shift mode's worst hold path is the same.

.. code-block:: text

   shift, setup, slow_1p08V_125C: worst slack 0.732 ns

   Startpoint: rst_core_n (input port)
   Endpoint: det_valid_pin[10]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1   16.4839    0.0511    0.0231    0.0231 ^ rst_core_n (in)
        1    3.9265    0.0408    0.1100    0.1332 ^ input18546/X (sg13g2_buf_1)
        ... 42 more rows ...
        4   67.7571    0.1288    0.2512    7.0244 ^ load_slew56187/X (sg13g2_buf_4)
                       0.1300    0.0104    7.0348 ^ det_valid_pin[10]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           7.0348   
   ...
                                           0.7320   slack (MET)


The same reset path as the base's.

6.4 Not run
-----------

The sign-off's DRC ran the kit's main rules. The kit's deck with its extra
rules ran outside the sign-off on the final GDS of both revisions ("Kit DRC
rules beyond the main deck"). The strict antenna deck was not run on the
GDS of release 1.1. The sign-off's ``rtl`` check proves 18,542 of 18,555
registers' next states and settles the rest by random runs.

7 Release 1.2
=============

7.1 Derivative record run
-------------------------

The six-engine derivative was signed off with ``signoff run
signoff/abalone_tra_e6.toml --record -j 10`` in the working checkout at
commit 14d8006, on the layout that ``make VARIANT=e6 final gds`` built
there (its first attempt was stopped by the machine running out of memory
beside other runs, and was started again alone). It ran 2,322 s and ended
with this line.

.. code-block:: text

   SIGNOFF FAIL abalone_tra_e6 (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but mutants, which caught 24 of 30 mutants of the whole
draw against a bar of 26 (15 of 20 in control logic, which passes). The
survivors and the project's answers to them are in "Mutant bench runs",
section 6, and the item stands in ``signoff/pending``. The table below gives
the derivative's main figures from that run.

=====================================  ==============================
Figure                                 abalone_tra_e6
=====================================  ==============================
Setup slack, func, slow corner         +0.085 ns
Setup slack, shift, slow corner        +2.445 ns
Hold slack, fast corner (both modes)   +0.055 ns
Hold slack, slow corner                +0.239 ns
Power, sign-off workload, typical      72.01 mW
Static IR drop                         0.117% (1.40 mV)
Cells (synthesis, sign-off count)      161,577
Placed cells                           222,153
Wire length                            13.59 m
Clock latency, skew (sign-off)         2.209 ns, 0.339 ns
=====================================  ==============================

7.2 Worst paths of the derivative
---------------------------------

The excerpts below are cut by ``flow/path_excerpts.py`` from the timing
reports of the record run, as in section 6.3.

.. code-block:: text

   func, setup, slow_1p08V_125C: worst slack 0.085 ns

   Startpoint: gen_track_buffer[1].u_ram.b_capture[10]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: gen_engine[3].u_engine.ring[42]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0738    0.0022    2.3416 ^ gen_track_buffer[1].u_ram.b_capture[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   15.0321    0.1038    0.4006    2.7422 v gen_track_buffer[1].u_ram.b_capture[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   94.4724    0.5946    0.4973    3.2395 ^ rebuffer69400/Y (sg13g2_inv_1)
        1  214.5742    0.4234    0.5072    3.7467 v rebuffer63942/Y (sg13g2_inv_4)
        1  162.3065    0.5656    0.7741    4.5208 ^ rebuffer69401/Y (sg13g2_inv_2)
        1  156.4047    0.5042    0.6787    5.1995 ^ load_slew90418/X (sg13g2_buf_2)
        ... 8 more rows ...
        6  126.6926    0.2650    0.3861    8.7420 v rebuffer82278/Y (sg13g2_inv_4)
        3   14.7722    0.1540    0.2628    9.0049 ^ _207147_/Y (sg13g2_nand2_1)
        1   13.3314    0.1660    0.2204    9.2252 v _237894_/Y (sg13g2_a21oi_1)
        1    3.0928    0.0455    0.2211    9.4463 v _237895_/X (sg13g2_a21o_1)
                       0.0455    0.0001    9.4464 v gen_engine[3].u_engine.ring[42]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           9.4464   
   ...
                                           0.0854   slack (MET)

   func, hold, fast_1p32V_m40C: worst slack 0.055 ns

   Startpoint: u_align_writer.gen_held_queue.gen_held[4].entry[183]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_align_writer.gen_held_queue.gen_held[2].entry[172]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0366    0.0047    0.9871 ^ u_align_writer.gen_held_queue.gen_held[4].entry[183]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   17.4604    0.0491    0.1538    1.1409 v u_align_writer.gen_held_queue.gen_held[4].entry[183]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0491    0.0009    1.1417 v u_align_writer.gen_held_queue.gen_held[2].entry[172]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           1.1417   
   ...
                                           0.0554   slack (MET)

   shift, setup, slow_1p08V_125C: worst slack 2.445 ns

   Startpoint: rst_core_n (input port)
   Endpoint: u_align_writer.aligner_return_valid[0]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1   16.8484    0.0516    0.0232    0.0232 ^ rst_core_n (in)
        3   19.4380    0.1344    0.1838    0.2070 ^ input25493/X (sg13g2_buf_1)
        1    4.2832    0.0571    0.2031    0.4101 ^ _146508_/X (sg13g2_mux2_1)
        2   69.1602    0.1315    0.2217    0.6318 ^ load_slew92702/X (sg13g2_buf_4)
        2   86.8756    0.0540    0.1833    0.8151 ^ load_slew78115/X (sg13g2_buf_16)
        ... 27 more rows ...
        1   43.0951    0.0560    0.1815    4.9187 ^ load_slew91742/X (sg13g2_buf_8)
        1   18.0890    0.0359    0.1281    5.0468 ^ load_slew91743/X (sg13g2_buf_8)
        1    8.4531    0.0670    0.1248    5.1716 ^ load_slew91470/X (sg13g2_buf_1)
        3   71.0409    0.0748    0.1554    5.3270 ^ load_slew91717/X (sg13g2_buf_8)
                       0.0783    0.0132    5.3402 ^ u_align_writer.aligner_return_valid[0]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.3402   
   ...
                                           2.4446   slack (MET)

   shift, hold, fast_1p32V_m40C: worst slack 0.055 ns

   Startpoint: u_align_writer.gen_held_queue.gen_held[4].entry[183]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_align_writer.gen_held_queue.gen_held[2].entry[172]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                       0.0366    0.0047    0.9871 ^ u_align_writer.gen_held_queue.gen_held[4].entry[183]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   17.4604    0.0491    0.1538    1.1409 v u_align_writer.gen_held_queue.gen_held[4].entry[183]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0491    0.0009    1.1417 v u_align_writer.gen_held_queue.gen_held[2].entry[172]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           1.1417   
   ...
                                           0.0554   slack (MET)

The func setup path runs from a capture register of track buffer 1, in the
north of the west column, to the decoding ring of engine 3 in the south of
the open centre, about 2 mm away. It is the read-data path of the crossbar
(design review, R28), and it is set by wire: six cells of its 7.1 ns of data
arrival drive 94 to 215 fF. It meets the period at the slow corner, so no
register stage was added to the read data. The hold paths are scan links
inside the alignment writer's held requests, from one flop's output
straight to the next one's scan input, and the shift setup path is the core
reset's release through its tree in test mode.

7.3 Release runs
----------------

``make signoff`` ran on a clean clone of commit 39659c4, with an empty
build folder, beside other runs. It built the base, its ECO and the
derivative to GDS and their views, ran every own check of the three (all
passed, among them ``release-equiv``, the clock checks, the scan flushes,
the mutant benches and proofs, the power of the full-drop runs and the
derivative's load and reset benches), then the sign-off command's release
run (``--release``) of each configuration, and the report sets. The three
runs ended with these lines.

.. code-block:: text

   SIGNOFF PASS abalone_tra-base: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS abalone_tra-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL abalone_tra_e6 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   make signoff: not signed off: abalone_tra_e6

The base's faults caught 4 of 4 and its record held 23 of 23 figures, the
ECO's record 24 of 24. The derivative's faults caught 4 of 4 and its record
held 23 of 23, and its only failure is the mutant bar of its pending row
(24 of 30 against 26), which a release cannot leave open. The base and the
ECO read release 1.1's figures: func setup +0.249 and +0.248 ns, shift
setup +0.734 and +0.732 ns, hold +0.047 and +0.049 ns, power 71.88 and
72.76 mW.

7.4 Not run
-----------

The kit's extra DRC deck was not run on release 1.2's GDS, and the strict
antenna deck not on the ECO's. The derivative's ``rtl`` check rests 14 of
80,939 compare points, the wide grant's queue places, on 20,000 random
cycles.

8 Release 1.3
=============

8.1 Record runs
---------------

The three layouts of release 1.3 were built in the working checkout of
commit ec742ca (``make -j2 fix-layout eco-fix-layout``, ``make e6-final
e6-gds``): DEF sha256 ``588b723f`` and GDS ``8407599b`` for
``abalone_tra-fix``, DEF ``656f717d`` and GDS ``c1be18bf`` for
``abalone_tra-eco-fix``, GDS ``eb6549ba`` for the derivative. Each then had
one whole run of the sign-off command with ``--record``, one at a time,
which wrote its figures to ``runs/signoff.csv`` (the figures below are read
from it, to its six digits):

.. code-block:: text

   SIGNOFF OPEN abalone_tra-fix (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN abalone_tra-eco-fix (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS abalone_tra_e6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The open goal of both patched revisions is the ECO size (``eco_cells``
3,207 and 3,212 against 1,500), listed in ``signoff/pending``. The runs took
1,549 s, 1,484 s and 2,367 s to their last check; the derivative's
peaked at 44 GB of the machine's 47 GB.

===============================  ================  ===================  ===============
Figure                           abalone_tra-fix   abalone_tra-eco-fix  derivative
===============================  ================  ===================  ===============
setup slack, ns                  +0.118            +0.154               +0.132
hold slack, ns                   +0.010            +0.006               +0.086
power, typical corner, mW        73.06             73.90                73.45
wire length, um                  8,837,950         8,917,020            13,511,800
cell area, um2                   2,208,050         2,209,800            3,385,120
synthesized cells                94,121            94,121               162,393
die area, um2                    5,534,420         5,534,420            7,034,490
mutants caught                   27 of 30; 15 of   27 of 30; 15 of      26 of 30; 16 of
                                 20 in control     20 in control        20 in control
least gap after a full drop,     2,168             2,168                1,408
cycles (bench)
===============================  ================  ===================  ===============

The base's worst setup path is the registered sum of waiting sync marks
(``sync_waiting_count``), which the closing stage sized; its worst hold
end is a scan input in shift mode (``u_dispatcher.grant_history[102]`` to
``gen_track[15].u_framer.post_job[30]``). The derivative's worst setup
path runs from the alignment writer's held queue into ``ram_mask_high[1]``
and its worst hold end is track buffer 3's address from the read
crossbar.

8.2 Release run of the derivative
---------------------------------

``signoff run signoff/abalone_tra_e6.toml --release`` on the same layout
(commit 71fd1e6's checkout, 1,837 s to its last check) ended:

.. code-block:: text

   SIGNOFF FAIL abalone_tra_e6 (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Its record check held 24 of 24 figures and its goals 4 of 4, and every
other check passed as in the record run. The four planted faults of the
review's findings R1, R2, R5 and R10 were caught by none of their runs
(0 of 4). Each fault is a patch of ``rtl/``, and the derivative's design
reads the patched copy in ``build/fix-src``, which the fault's copy of the
project did not lay anew, so every bench ran on the unfaulted RTL. The
patched revisions' configurations already had each fault run ``make
fix-source`` after its patch; the derivative's now does too. In a clone of
the checkout, the fault of R1 applied to ``rtl/aligner.sv`` followed by
``make fix-source`` changed ``build/fix-src/rtl/aligner.sv`` as the patch
does, and taking the patch out restored the file. The release run was then
repeated on the same layout from commit 60542f1's checkout:

.. code-block:: text

   SIGNOFF PASS abalone_tra_e6: 31 passed; not applicable: frozen, rebuilt, levels

Faults caught 4 of 4 (353 s), the record check held 24 of 24 figures, and
the goals 4 of 4, ``die_area_um2`` among them. The derivative of release
1.3 is signed off by this run; it was not made from one clean ``make
signoff``.

8.3 Not run
-----------

Before section 9, no ``--release`` run of the two patched revisions and no
``make signoff`` from a clean checkout had been made for release 1.3.

9 Release 1.3 from one make signoff
===================================

A clone of commit 3b3bc64, with an empty build folder and an empty home
folder, ran ``make signoff`` from 09:37, beside the kit's extra DRC deck on
two GDS (*Kit DRC rules beyond the main deck*, section 8). The clone lies
outside the project's working folder, so the sign-off's lock check had no
locked limits beside it and reports not applicable; ``signoff lock`` in the
working checkout passes.

9.1 Own checks
--------------

50 of the 53 own targets passed: the base's and the timing ECO's checks of
release 1.2 (``final`` to ``activity-power``, ``eco`` to
``eco-activity-power``), both release 1.2 databases rebuilt with their
recorded hashes, both functional ECOs with their gates, clock checks, scan
flushes, both proofs each and hand-off views, and every check of the
derivative. Three failed:

* ``fix-mutant-benches``: 30 of 33 runs as expected; the bench mutant of
  survivor 102 passes the rebuilt ``waiting_job`` case, as listed in
  signoff/pending.
* ``fix-activity-power`` and ``eco-fix-activity-power``: the targets
  passed the revision's name as the flow variant, and the flow's settings
  looked for a settings file of that name. Commit 84272ca keeps the base's
  flow settings for them; run there on the same layouts both passed
  (61.6 and 62.4 mW on the full drop, *Power breakdown*, section 7).

9.2 Release runs of the patched revisions
-----------------------------------------

.. code-block:: text

   SIGNOFF FAIL abalone_tra-fix (not signed off): 30 passed; failed: goals; not applicable: lock, rebuilt, levels
   SIGNOFF FAIL abalone_tra-eco-fix (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

A release run fails on a goal that signoff/pending lists, and the one goal
that failed in each is the ECO size (``eco_cells`` 3,207 and 3,212 against
1,500). Every other check passed: slack (setup +0.118 and +0.154 ns, hold
+0.010 and +0.006 ns), frozen, equivalence, routing, DRC with the kit's
main rules, LVS, IR drop, power (73.06 and 73.90 mW), mutants (27 of 30 and
15 of 20 in control logic in each), the record (25 of 25 figures
each), and in the base the four planted faults of the review's findings R1,
R2, R5 and R10, each laid into the patched copy (4 of 4, 464 s). The timing
ECO's configuration lists no fault, as the release 1.2 ECO's did not; the
two revisions share the patched RTL and bench, which the base's faults
exercise. The runs took 1,362 s and 1,418 s to their last check, and the
figures equal those of the record runs of section 8.1.

9.3 Release run of the derivative
---------------------------------

The derivative's release run waited from 11:30 to 13:20, stopped at its
start, until the extra DRC deck on the derivative's GDS had ended, since
the two together would have needed more than the machine's 47 GB; it then
ran on unchanged and peaked at 45 GB.

.. code-block:: text

   SIGNOFF PASS abalone_tra_e6: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every check passed (slack +0.132 ns setup, +0.086 ns hold; power 73.45 mW;
DRC with the kit's main rules, LVS, routing, IR drop, mutants, gate-level
simulation), the goals 4 of 4 (``die_area_um2`` 7,034,490 against
7,035,000), the planted faults 4 of 4 (374 s) and the record 24 of 24, in
1,613 s to its last check. The figures equal those of section 8.1.

9.4 Report sets
---------------

The last part of ``make signoff`` asked for the report sets of release
1.2's base and timing ECO, whose sign-off runs it no longer makes, and
failed on their missing reports; the derivative's set was written. Commit
b3c4217 makes it write the sets of the three layouts that it signs off
(``fix-handoff-reports``, ``eco-fix-handoff-reports``,
``e6-handoff-reports``), and the report script now takes the patched
revisions and the ECO's rows of removed decap cells. Run in the clone on
the runs above, both new sets were written (``PASS handoff reports``).
The three sets are copied into ``runs/reports_1_3/`` (written by
``flow/handoff_reports.py``).

9.5 Outcome
-----------

``make signoff`` ended after 4 h 17 min, 1 h 50 min of it the derivative's
run held back:

.. code-block:: text

   make signoff: not signed off: fix-mutant-benches fix-activity-power eco-fix-activity-power abalone_tra_fix abalone_tra_eco_fix handoff-reports eco-handoff-reports

Of these, the two activity-power targets and the two report sets failed in
the make file itself and pass at commit b3c4217 on the same layouts; the
mutant benches and the two patched revisions' release runs fail on items
listed in signoff/pending (survivor 102; the ECO size). The derivative is
signed off by a release run of one clean ``make signoff``; the two patched
revisions are not signed off. A second clean ``make signoff`` at commit
b3c4217 was not run.


10 Release 1.4 layouts in the working checkout
==============================================

The redesigned record-end patch (*Functional ECO stages, first trials*,
section 9) was signed off on both patched revisions by whole runs of the
sign-off command in the working checkout of commit 646621b, on the
layouts that ``make -j2 fix-layout eco-fix-layout`` built there. These are not the runs of a clean ``make signoff``, which release
1.4 still needs.

10.1 Release run before the record
----------------------------------

``signoff run signoff/abalone_tra_fix.toml --release`` (about 28 min)
passed every check but the record, whose figures were still release 1.3's:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 356 s
   PASS  frozen       8 of 8 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 484 s
   FAIL  record       23 of 25 items passed, 0 s
           fail eco_cells: 1436, recorded as 3207 (within 64.1)
           fail excepted_endpoints: 6184, recorded as 6224 (within 0.02)
   SIGNOFF FAIL abalone_tra-fix (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The mutant check caught 28 of 30 (15 of 20 in control logic), and the four
planted faults of the review's high findings were caught. An earlier run of
the same layout had stopped in ``ir`` and ``gatesim``, because the cone
search named a resubstitution gate and its output net alike and the
netlist reader refused the netlist; the net now has a name of its own.

10.2 Record runs
----------------

The table below gives the record runs (``--record``) that wrote the two
revisions' figures to ``runs/signoff.csv``.

=====================================  =========================  =========================
Figure                                 abalone_tra-fix            abalone_tra-eco-fix
=====================================  =========================  =========================
verdict                                SIGNOFF PASS, 30 passed    SIGNOFF PASS, 30 passed
ECO cells (sign-off count)             1,436                      1,424
setup, slow corner                     +0.170 ns                  +0.114 ns
hold, fast corner                      +0.024 ns                  +0.021 ns
power, sign-off workload               72.94 mW                   73.81 mW
mutants caught                         28 of 30, 15 of 20         28 of 30, 15 of 20
=====================================  =========================  =========================

Both runs list the record and the faults as not applicable, since a record
run writes the figures and plants no fault.

The worst path into the merges (R50), timed on the record run's slow-corner
parasitics of the timing ECO's revision with its ``func`` constraints, runs
from the aligner's ``select_q[1]`` through the data set end term to
``gen_track[8].u_merge.interval_count[2]`` at +0.273 ns. This own query
leaves out the sign-off's on-chip variation derate, so it reads higher
than the sign-off would. The worst hold end of each revision lies on a
scan link of old registers.

10.3 Derivative and not run
---------------------------

The derivative was rebuilt from the same patch. ``signoff run
signoff/abalone_tra_e6.toml --only slack,electrical`` first failed setup at
-0.215 ns on the core reset into engine 2's clock gate, a path of some 6 ns
of repeated wire that the flow's extraction read 0.385 ns faster. With the
repair on extracted wires aimed 0.5 ns over the flow's slack it passed
(+0.122 ns setup, +0.004 ns hold). The project's clock check then failed at
the slow corner with 0.647 ns of skew against 0.6 ns (``make
e6-clock-check``), and the derivative's release run was not made. The extra
DRC deck and the strict antenna deck were not run on any release 1.4
layout, and no clean ``make signoff`` was run.

``.ci/run`` on a clean clone of commit b67e070 with an empty home passed
27 of 27 steps in about 30 minutes and rebuilt the same layouts: DEF
``ad0eb891`` (``abalone_tra-fix``) and ``5c27ffeb``
(``abalone_tra-eco-fix``), derivative GDS ``960d32ca``.

10.4 Clock arrival of release 1.3's layouts
-------------------------------------------

The integration notes give the chip the mean clock arrival at three
corners, which no report set of release 1.3 held. A clone of commit
b3c4217 rebuilt the three layouts with the released hashes (DEF
``588b723f`` and ``656f717d``, GDS ``8407599b``, ``c1be18bf`` and
``eb6549ba``), and the clock check of the head, which adds the mean arrival
of ``clk_core``'s sinks, ran on each (``make fix-clock-check``,
``eco-fix-clock-check``, ``e6-clock-check``). Every corner passed.

=======================  =======  =========  ======  =====
Layout                   Corner   Insertion  Mean    Skew
=======================  =======  =========  ======  =====
``abalone_tra-fix``      slow     2.618      2.340   0.426
``abalone_tra-fix``      typical  1.787      1.578   0.318
``abalone_tra-fix``      fast     1.314      1.138   0.273
``abalone_tra-eco-fix``  slow     2.618      2.339   0.423
``abalone_tra-eco-fix``  typical  1.791      1.575   0.327
``abalone_tra-eco-fix``  fast     1.319      1.135   0.281
``abalone_tra_e6``       slow     2.692      2.488   0.330
``abalone_tra_e6``       typical  1.869      1.660   0.311
``abalone_tra_e6``       fast     1.389      1.179   0.301
=======================  =======  =========  ======  =====

11 Release 1.4 layouts laid out anew
====================================

The mended RTL of release 1.4 (*Release 1.4: six defects of the patched
RTL*) is laid out anew as ``abalone_tra-fix`` on the base's floorplan, and
the timing ECO runs on that layout as ``abalone_tra-eco-fix``. Each took a
whole record run of the sign-off command in the working checkout.

11.1 First runs
---------------

The first record run of ``abalone_tra-fix`` failed on ``crossings`` alone:

::

  FAIL  crossings    7 of 8 items passed, 160 s
        fail reset/rst_core_n: rst_core_n reaches gen_engine[0].u_gate.u_cell.GATE,
        which is no flip-flop, ... and 2716 more

Synthesis had built the reset synchronizer's test bypass with a consensus
term, ``(rst_core_n & stage_2) | (!test_mode & stage_2) | ...``, through
which the pin reached 2,882 endpoints in functional mode, clock gate
enables among them. Release 1.2's base has a plain mux there and passes.
The patched copy's synchronizer now instantiates the bypass as a library
mux, and crossings pass 8 of 8. The first timing ECO on the new layout left
one short at the new pin of ``pass_out_data[16]``, under a held Metal2 wire
of an untouched net; the route stage now releases held nets at moved ports'
pins as at pins of new cells. Its clock check then failed at the slow
corner on macro local skew, 0.206 ns at track buffer 2's port A against
0.2 ns: the ECO's new wires ran beside clock trunks, whose extracted
capacitance rose by up to 30% with unchanged wiring (``clknet_6_0__f`` from
0.179 to 0.234 pF). Held clock wires now stand 0.42 um wider on Metal4 and
Metal5 in the route's view, and the check passes with 0.140 ns.

11.2 Record runs
----------------

The table below gives the record runs, on the layouts with GDS
``534078e9``, ``a61a6156`` and, for the derivative after its channel taps,
``08a4b4ad``.

=====================================  ====================  =======================  =======================
Figure                                 ``abalone_tra-fix``   ``abalone_tra-eco-fix``  ``abalone_tra_e6``
=====================================  ====================  =======================  =======================
Verdict                                SIGNOFF PASS, 29      SIGNOFF PASS, 30         SIGNOFF FAIL on
                                       passed                passed                   mutants alone, 28
                                                                                      passed
Setup, func, slow corner               +0.217 ns             +0.220 ns                +0.063 ns
Setup, shift, slow corner              +2.433 ns             +2.433 ns                +1.183 ns
Hold, fast corner                      +0.064 ns             +0.064 ns                +0.060 ns
Power, sign-off workload               71.55 mW              72.32 mW                 71.74 mW
Static IR drop, worst rail             0.123%                0.120%                   0.090%
Clock latency, skew (sign-off)         2.527, 0.289 ns       2.528, 0.289 ns          2.373, 0.446 ns
Mutants caught (all, control)          27 of 30, 14 of 20    27 of 30, 14 of 20       25 of 30, 16 of 20
ECO cells                                                    195
=====================================  ====================  =======================  =======================

The derivative's draw caught 25 of 30 against its bar of 85%. Survivor 6
sits in logic new to this release (the dispatcher's one-word raise of a
negative-offset job on grant position 5), which the displaced-job bench
kills (``make fix-mutant-bench-e6_dispatcher_raise``). The runs
``erased_bit13`` and ``e6_erase_top_bit5`` kill 11 and 30 on the patched
copy, 27 is release 1.2's survivor 7, which rests on reasoning, and 31 (the
dispatcher's sibling-first choice of a track-buffer port) has no bench. The
item is listed in signoff/pending. The
derivative's worst setup path is alignment buffer 0's read into its
capture register, +0.063 ns.

The worst setup path of both is a track buffer's read into its capture
register (``gen_track_buffer[2].u_ram.u_macro/A_DOUT[0]`` to
``a_capture[0]``), and the worst hold a scan input at the fast corner
(``u_read_crossbar.gen_buffer[0].queue[0][1]`` to
``gen_track[6].u_framer.post_job[25]/SCD``). Survivors of the mutant draw
on the changed RTL (8, 11, 33, 92, 93, 94, 102, 108 and 109) have no new
bench. No release run was made, so the review's four faults were not
planted, and no clean ``make signoff`` ran.

``.ci/run`` on a clean clone of commit b0403ce with an empty home passed 35
of 35 steps in about 35 minutes and rebuilt the three layouts with the GDS
hashes above (``534078e9``, ``a61a6156``, ``08a4b4ad``).
