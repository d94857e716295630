.. ============================================================================
.. power_breakdown.rst
.. Power by unit and cell kind, releases 1.0 and 1.1
.. ============================================================================

=================================
Power breakdown
=================================

1 Release 1.0
=============

The figures below come from the power table of the base's release sign-off
run (``signoff run signoff/abalone_tra.toml --release`` on the layout of
commit e9c9b73, file ``power/instances.tsv`` of that run), grouped by
``flow/power_breakdown.py``. The tables are that script's output, pasted
unchanged. The run reports 123.27 mW at the typical corner for the workload
at 8 ns.

Cell kinds are told apart by cell and by name. Flip-flops are the scan
flops, clock tree cells are the buffers that the tree builder named, and
other logic is every remaining cell. The flat netlist keeps the names of
registers only, so the unit tables count flip-flops and clock gates, and the
other logic is not split by unit.

.. code-block:: text

   Total 123.27 mW over 269,321 instances.

   ======================  =========  ========  ======
   Kind                    Cells      mW        %
   ======================  =========  ========  ======
   flip-flops              18,501     72.59     58.9
   clock tree              3,242      27.10     22.0
   macros                  12         15.23     12.4
   other logic             84,646     8.33      6.8
   clock gates             4          0.01      0.0
   fill, tie and antenna   162,916    0.00      0.0
   ======================  =========  ========  ======

   ========================  =======  ========  ========  ======
   Unit                      Flops    mW        uW/flop   Gates
   ========================  =======  ========  ========  ======
   gen_track[*]              7,664    37.40     4.88      0
   u_align_writer            1,397    8.14      5.83      0
   u_register_ring           1,283    6.37      4.96      0
   u_aligner                 2,853    4.94      1.73      2
   u_read_crossbar           866      4.59      5.30      0
   u_dispatcher              561      2.94      5.24      0
   gen_track_buffer[*]       512      2.65      5.17      0
   u_pass_through            266      2.33      8.76      0
   gen_align_buffer[*]       256      1.53      5.99      0
   gen_decoder[*]            116      0.82      7.03      0
   top-level registers       48       0.35      7.36      0
   u_record_control          61       0.33      5.40      0
   gen_engine[*]             2,614    0.19      0.07      2
   u_core_reset              2        0.01      5.47      0
   u_ring_reset              2        0.00      1.11      0
   ========================  =======  ========  ========  ======

   ====================================================  =======  ========  ========
   Register group                                        Flops    mW        uW/flop
   ====================================================  =======  ========  ========
   ``gen_track[*].u_merge.slot_data``                    1,024    4.52      4.41
   ``gen_track[*].u_merge.lane_accumulator``             768      3.26      4.25
   ``gen_track[*].u_framer.invalid_queue``               512      2.76      5.38
   ``gen_track[*].u_framer.post_job``                    496      2.44      4.93
   ``gen_track[*].u_writer.last``                        512      2.27      4.43
   ``gen_track[*].u_writer.partial``                     512      2.26      4.42
   ``gen_track[*].u_writer.second_last``                 512      2.25      4.39
   ``u_align_writer.path_request``                       343      2.08      6.07
   ``gen_track[*].u_framer.recent``                      256      2.01      7.83
   ``u_align_writer.ram_mask``                           256      1.66      6.49
   ``u_read_crossbar.gen_buffer[*].queue``               288      1.56      5.40
   ``u_align_writer.ram_write_data``                     256      1.54      6.03
   ``gen_align_buffer[*].u_ram.capture``                 256      1.53      5.99
   ``u_aligner.fetch_data``                              1,024    1.40      1.37
   ``gen_track_buffer[*].u_ram.a_capture``               256      1.38      5.39
   ``u_register_ring.u_counter_bank.missed``             256      1.37      5.37
   ``u_register_ring.u_counter_bank.losses``             256      1.36      5.33
   ``gen_track[*].u_merge.chunk_value``                  256      1.35      5.26
   ``u_register_ring.u_counter_bank.erased``             256      1.34      5.23
   ``gen_track_buffer[*].u_ram.b_capture``               256      1.27      4.95
   ====================================================  =======  ========  ========

Three quarters of the power is in the clock: the flip-flops' clock pins and
the tree that drives them. A free-running flop draws 4.4 to 8.8 uW, and a
flop behind a closed gate about 0.07 uW (the recovery engines). The four
clock gates of release 1.0 cover the engines and the aligner's fetch and
output registers. Every other unit runs on the free clock, although most of
its registers load far less often than every cycle.

2 Workload
==========

The sign-off power uses the top-level bench's workload run
(``+test=workload +seed=1``, 28,956 cycles at 8 ns), over its whole length.
Its content, read from the run and from its activity on the final netlist,
is given in the table below.

=========================================  =====================================
Item                                       Workload
=========================================  =====================================
Records, data sets                         2 records of 5 intervals, 10 data sets
Channel valid duty (``det_valid``)         0.998 on every track
Track skew                                 0 to 64 bits, drawn per track
Defects                                    5 random defects and one burst of
                                           120 to 300 bits per record
Recovery jobs                              9 (6 on engine 0, 3 on engine 1)
C1 valid duty                              0.33
Pass-through valid duty                    0.70
Register ring operations                   53
=========================================  =====================================

The workload keeps the channels valid almost every cycle, so registers that
load on every valid bit gain nothing from a gate, and the saving comes from
registers that load once per codeword, per data set or per job. Recovery
is light in this run, so the engines stay gated most of the time. The
full-drop run, where every track posts a job in each of three records, is
therefore measured as well (section 3).

3 Power of a run with recovery
==============================

``make activity-power ACTIVITY_RUN=full_drop`` runs the top-level bench's
full-drop run on the final netlist (no delays), writes its activity as
SAIF, moves each net's toggles and duty onto the pins of the net, and
reports power at the typical corner with the flow's own extraction. The
same script on the workload run gives the calibration row. Both runs
annotate 125,714 of 125,728 nets.

==========================  ==============  ============  =============
Run, layout                 Own script      Sign-off      Sequential
                            (mW)            (mW)          (own, mW)
==========================  ==============  ============  =============
workload, base 1.0          94.4            123.27        43.3
full drop, base 1.0         94.9            not run       43.7
full drop, ECO 1.0          95.5            not run       43.7
==========================  ==============  ============  =============

The own script reads 29 mW less than the sign-off on the same run and
layout. Clock tree (27.6 against 27.1 mW), macros (15.2 against 15.2) and
other logic (8.3 against 8.3) agree, and the whole difference is in the
flip-flops, whose internal power per clock edge comes out about two thirds
of the sign-off's. The cause lies in the timers, not in the script. The
sign-off's timer counts a flip-flop pin's internal power table that has no
``when`` condition in full beside the state tables, where the router counts
it only for the states that no condition covers (Power: own script against
the sign-off, section 4). The script is therefore used only to compare runs
and layouts with one another, never against the sign-off's figure or the
limit.

4 Release 1.1
=============

Release 1.1 puts 211 new clock gates in the RTL (``doc/physical_design.rst``,
section 7.1), proved equal to release 1.0's netlist with each gate standing
for the enable of its registers (``make release-equiv``). The table below
comes from the power table of the base's recorded sign-off run in
``make signoff`` on a clean clone of commit 1aec93a (``power/instances.tsv``
of that run), grouped by
``flow/power_breakdown.py`` as in section 1.

.. code-block:: text

   Total 71.88 mW over 256,097 instances.

   ======================  =========  ========  ======
   Kind                    Cells      mW        %
   ======================  =========  ========  ======
   flip-flops              18,500     31.29     43.5
   macros                  12         15.23     21.2
   clock tree              4,125      15.11     21.0
   other logic             91,305     9.64      13.4
   clock gates             215        0.59      0.8
   fill, tie and antenna   141,940    0.01      0.0
   ======================  =========  ========  ======

   ========================  =======  ========  ========  ======
   Unit                      Flops    mW        uW/flop   Gates
   ========================  =======  ========  ========  ======
   gen_track[*]              7,664    8.34      1.09      192
   u_align_writer            1,396    6.30      4.51      2
   u_aligner                 2,853    3.57      1.25      3
   u_read_crossbar           866      2.70      3.12      8
   gen_track_buffer[*]       512      2.64      5.16      0
   u_pass_through            266      2.32      8.71      0
   gen_align_buffer[*]       256      1.49      5.82      0
   u_dispatcher              561      1.33      2.36      1
   u_register_ring           1,283    1.06      0.83      7
   gen_decoder[*]            116      0.73      6.28      0
   u_record_control          61       0.33      5.44      0
   top-level registers       48       0.32      6.60      0
   gen_engine[*]             2,614    0.16      0.06      2
   u_core_reset              2        0.01      5.45      0
   u_ring_reset              2        0.00      1.10      0
   ========================  =======  ========  ========  ======

   ====================================================  =======  ========  ========
   Register group                                        Flops    mW        uW/flop
   ====================================================  =======  ========  ========
   ``gen_track[*].u_framer.recent``                      256      1.98      7.74
   ``u_align_writer.path_request``                       342      1.97      5.76
   ``u_align_writer.ram_mask``                           256      1.65      6.45
   ``u_align_writer.ram_write_data``                     256      1.55      6.04
   ``gen_align_buffer[*].u_ram.capture``                 256      1.49      5.82
   ``u_aligner.fetch_data``                              1,024    1.40      1.37
   ``gen_track_buffer[*].u_ram.a_capture``               256      1.38      5.39
   ``gen_track_buffer[*].u_ram.b_capture``               256      1.26      4.92
   ``u_read_crossbar.a_write_data``                      256      1.23      4.80
   ``gen_track[*].u_writer.address``                     208      1.20      5.78
   ``u_pass_through.stage_1_data``                       128      1.13      8.83
   ``u_pass_through.stage_2_data``                       128      1.11      8.64
   ``gen_track[*].u_writer.partial``                     512      0.69      1.34
   ``gen_track[*].u_framer.remaining``                   96       0.63      6.59
   ``u_dispatcher.grant_history``                        104      0.56      5.40
   ====================================================  =======  ========  ========

The workload is the same run of the locked top-level bench, so its content
is that of section 2. Flip-flops fell from 72.59 to 31.29 mW and the clock
tree from 27.10 to 15.11 mW, since the tree below a closed gate stops too.
The gates themselves draw 0.59 mW, and the other logic rose from 8.33 to
9.64 mW with the enable logic and the repair of long nets to a 0.8 ns slew.
What remains is mostly in registers that load in nearly every cycle (the
framers' recent bits, the align writer's request and write data, the read
captures of the buffers and the pass-through stages) and in the macros.

The table below sets both releases side by side, from the sign-off's power
check and from the own script of section 3, which runs the locked bench on
the final netlist and reads its activity.

==========================  ==========  ==========  ==========  ==========
Run, layout                 1.0 own     1.1 own     1.0         1.1
                            script      script      sign-off    sign-off
                            (mW)        (mW)        (mW)        (mW)
==========================  ==========  ==========  ==========  ==========
workload, base              94.4        60.1        123.27      71.88
full drop, base             94.9        60.8        not run     not run
full drop, ECO              95.5        61.7        not run     not run
workload, ECO               not run     61.0        123.85      72.76
==========================  ==========  ==========  ==========  ==========

With recovery working in every track (full drop), the gated design draws
0.7 mW more than on the workload, against 0.5 mW in release 1.0, so the
saving does not rest on idle engines. The target of the release, 98.6 mW
on the sign-off workload, is met in both revisions at the first attempt.

5 Attempts
==========

The first layout of the gated RTL also carried a copy of the crossbar's
read select for each byte of an engine's read data. Its global route left
8 gcell edges over their tracks and 192 into the reserve, south of the
centre beside the crossbar (``u_read_crossbar.a_write_data``, the track
buffers' read captures and the engines' ``extract_bits``). The same RTL
without the copies left none over their tracks and 80 into the reserve, so
the copies were taken out, and the crossbar path was mended in the flow
instead (``runs/repair_long_nets.rst``). Without the copies, the sign-off's
power check read 70.62 mW on that layout, before the reset tree, the decap
cells and the slew ceiling of this release were added.

6 Release 1.2
=============

The base and the ECO of release 1.2 have release 1.1's layouts, so their
figures are those of section 4. The six-engine derivative was measured the
same way: the sign-off's power check on its record run, and the own script
(``make e6-activity-power``) on its final netlist, which read the lines
below for the full-drop run.

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             1.78e-02   1.49e-03   1.80e-05   1.93e-02  31.5%
   Combinational          2.05e-03   8.81e-03   2.15e-05   1.09e-02  17.7%
   Clock                  6.74e-03   9.29e-03   1.72e-05   1.60e-02  26.2%
   Macro                  1.51e-02   1.61e-05   4.14e-06   1.51e-02  24.7%
   Total                  4.17e-02   1.96e-02   6.09e-05   6.14e-02 100.0%

The table below sets the derivative beside the base.

==========================  ==========  ==========
Run, layout                 Own script  Sign-off
                            (mW)        (mW)
==========================  ==========  ==========
workload, base              60.1        71.88
full drop, base             60.8        not run
workload, derivative        not run     72.01
full drop, derivative       61.4        not run
==========================  ==========  ==========

The derivative draws about what the base draws: its four added engines sit
behind their clock gates while they have no job, and in the full drop six
engines share the work of the 16 jobs that two engines do in the base, in
a shorter time. The sign-off's breakdown of the derivative's workload gives
30.07 mW in sequential cells, 15.41 mW in the clock network, 15.24 mW in
the macros and 11.30 mW in combinational logic.

7 Release 1.3
=============

``make fix-activity-power`` and ``eco-fix-activity-power`` run the
full-drop run of the patched bench on the final netlist of each patched
revision. In the first ``make signoff`` from a clean checkout (commit
3b3bc64) both failed before any power was read: the targets passed the
revision's name as the flow variant, and the flow's settings then looked
for a settings file of that name, which the ECO revisions do not have
(they start from the base's flow). The targets now keep the base's flow
settings with the patched copy's RTL and bench. Run from the working
checkout of the commit that brings this section, on the layouts of commit ec742ca
(DEF ``588b723f`` and ``656f717d``), each annotated every pin but 230 of
about 440,000, and read:

=====================  ==========  ===========  ======  =====  ======
Layout, full drop      Sequential  Combinat.    Clock   Macro  Total
                       (mW)        (mW)         (mW)    (mW)   (mW)
=====================  ==========  ===========  ======  =====  ======
``abalone_tra-fix``    20.2        9.26         17.0    15.1   61.6
``abalone_tra-eco-fix``  20.2      10.1         17.0    15.1   62.4
=====================  ==========  ===========  ======  =====  ======

The patched base reads 0.8 mW more than release 1.2's base on the same run
(60.8 mW, section 6); the patched bench's full drop is not the same
stimulus as release 1.2's, and the share of the 122 new registers was not
separated. The sign-off's power check of the record runs read 73.06 and
73.90 mW on the workload (*Sign-off of the base, the ECO revision and the
derivative*, section 8.1).
