.. ============================================================================
.. defect_residuals.rst
.. Slip and burst residuals of the recovery rules
.. ============================================================================

==============================================
Slip and burst residuals of the recovery rules
==============================================

1 Purpose
=========

A loss declared late leaves the misframed codewords below the loss point as
wrong pairs with clear flags (specification, sections 3.3 and 5). The
displaced-job rule (specification, section 4.2) decides those codewords
from both passes when the next mark proves a slip. This record measures, on
the reference model alone, how many wrong clear pairs and erasures each
defect class leaves with that rule on and off, and at several loss settings.

2 Bench
=======

``tb/defect_stats_tb.sv`` draws defects into a record plan of 64 intervals
on all 16 tracks, builds the stimulus and runs the reference model once for
each setting and rule. The model's ``displaced_rule`` field turns the rule
off; nothing else of the model is changed or copied.

Each defect has an even interval of its own, and the odd interval after it
is clean, so that a displaced or missed mark is taken up before the next
defect. A record holds 512 defects. A defect's wrong pairs and erasures are
counted over its own interval and the clean one after it. The same record
without its defects is run as well, and its erasures are subtracted; it had
no loss and no erasure in any run. The bench fails unless the per-defect
counts add up to the model's own totals of the record (wrong clear pairs and
erased codewords), every track ends on interval 63 without a problem, and
the defect count is reached.

Tracks share only the record's start and end. A burst over the first bits of
a resync mark can turn it into a closing mark, since the two differ only in
their first two bits. That ends the track's record and would end any other
track at its next missed mark (specification, section 3.5). Such a defect is
counted in the *closed* column, taken out of the plan, and the record is
built again.

The defect classes are drawn as follows. Slips, bursts and flips start at a
bit uniform over the 4,080 data bits of the interval.

==========  ===================================================================
Class       Defect
==========  ===================================================================
slip        one bit inserted (value random) or deleted, each half the time
burst       random bits, length uniform from 17 to 400, which may run over the
            next mark into the following interval
burst_slip  a burst of the same lengths, uniform over the starts that end it
            at least one bit before the next mark, then a slip uniform from
            the burst's end to the interval's end
flip        one bit inverted (only in the settings sweep)
==========  ===================================================================

The result line gives the defects measured, those with at least one wrong
clear pair (*wrong*), those among them whose interval declared no loss
(*quiet*), those with a wrong clear pair in a codeword that the burst does
not touch (*outside*, misframed words), the fraction of *wrong* with its
95% Wilson interval, the mean wrong clear pairs and erased codewords per
defect, the next marks that the defect's bits overlap (*hit*), the defects
taken out for a closing read (*closed*), and the missed marks, jobs and
displaced jobs of the defect's intervals.

3 Runs
======

The reset-setting runs and the sweep of the first three classes were made
at commit ``2e026a4``; the flip class, the sweep at ``H`` of 1 and 2 and the
checks in section 6 at ``ec646a6``, whose bench differs only by the flip
class. The model is that of ``bde9f5a``. Each run is one single-threaded
simulation, at most four at a time.

.. code-block:: text

   make defect-stats DEFECT_CLASS=slip       DEFECT_COUNT=1000000 DEFECT_SEED=1
   make defect-stats DEFECT_CLASS=burst      DEFECT_COUNT=1000000 DEFECT_SEED=1
   make defect-stats DEFECT_CLASS=burst_slip DEFECT_COUNT=1000000 DEFECT_SEED=1

   make defect-stats DEFECT_CLASS=CLASS DEFECT_COUNT=20000 DEFECT_SEED=2 \
        DEFECT_ARGS="+windows=16,24,32 +thresholds=3,4,5,6 +guards=8,15 +rules=1" \
        DEFECT_LOG=build/sim/defect_sweep_CLASS.log
   make defect-stats DEFECT_CLASS=CLASS DEFECT_COUNT=20000 DEFECT_SEED=2 \
        DEFECT_ARGS="+windows=16,24,32 +thresholds=1,2 +guards=8,15 +rules=1" \
        DEFECT_LOG=build/sim/defect_sweep_low_CLASS.log
   make defect-stats DEFECT_CLASS=flip DEFECT_COUNT=20000 DEFECT_SEED=2 \
        DEFECT_ARGS="+windows=16,24,32 +thresholds=1,2,3,4,5,6 +guards=8,15 +rules=1" \
        DEFECT_LOG=build/sim/defect_sweep_flip.log

Each reset-setting run took 440 to 460 s; each sweep of 24 settings about
50 s. The reset-setting runs printed these lines.

.. code-block:: text

               class   W   H   G rule defects  wrong  quiet outside  fraction     low95    high95 wrong/def erased/def   hit closed missed    jobs   displ
   RESULT       slip  16   4  15   on 1000000      0      0       0  0.000000  0.000000  0.000004   0.00000     38.436     0      0      0 1000000 1000000
   RESULT       slip  16   4  15  off 1000000  15469      0   15469  0.015469  0.015229  0.015713   0.08805     37.216     0      0      0 1000000 1000000
   RESULT      burst  16   4  15   on 1000000 293669 271324       0  0.293669  0.292777  0.294562   1.12663     43.116 50612    152  50321  671163      22
   RESULT      burst  16   4  15  off 1000000 293669 271324       0  0.293669  0.292777  0.294562   1.12663     43.116 50612    152  50321  671163      22
   RESULT burst_slip  16   4  15   on 1000000 214684      0    8376  0.214684  0.213880  0.215490   0.84333     89.765     0      1      0 1000000 1000000
   RESULT burst_slip  16   4  15  off 1000000 216660      0   11312  0.216660  0.215854  0.217469   0.86799     89.496     0      1      0 1000000 1000000
   clean records: 0 erased codewords, 0 losses
   BENCH PASS

4 Results at the reset settings
===============================

The table below sums up the runs of seed 1 at ``W`` 16, ``H`` 4 and ``G``
15, with 1,000,000 defects a class. The misframed share and its interval are
worked out from the *outside* count with the bench's formula.

==========  =====  ====================  =====================  ==========  ==========  ======  =======
Class       Rule   With wrong pairs (%)  Misframed (%)          Wrong       Erased      Marks   Marks
                                                                per defect  per defect  hit     missed
==========  =====  ====================  =====================  ==========  ==========  ======  =======
slip        on     0 (0 to 0.0004)       0 (0 to 0.0004)        0           38.44       0       0
slip        off    1.547 (1.523, 1.571)  1.547 (1.523, 1.571)   0.0881      37.22       0       0
burst       on     29.37 (29.28, 29.46)  0                      1.127       43.12       50,612  50,321
burst       off    29.37 (29.28, 29.46)  0                      1.127       43.12       50,612  50,321
burst_slip  on     21.47 (21.39, 21.55)  0.838 (0.820, 0.856)   0.843       89.77       0       0
burst_slip  off    21.67 (21.59, 21.75)  1.131 (1.111, 1.152)   0.868       89.50       0       0
==========  =====  ====================  =====================  ==========  ==========  ======  =======

The slip class becomes exact under the displaced-job rule: no wrong clear
pair in 1,000,000 slips, so the rate is below 4 in a million at 95%, for
1.22 more erasures a slip. With the rule off, 1.55% of slips leave
misframed pairs clear, 5.7 a slip where they occur.

The burst class keeps a residual that no recovery rule can reach. 92% of
the bursts with wrong pairs declared no loss at all: a burst whose garbage
gives fewer than ``H`` invalid words in any window is taken as data, and its
valid garbage words go out clear. The rest are bursts over a mark or found
late by the window. No wrong pair lies outside a burst's codewords. The
displaced-job rule changes nothing here; only the 22 bursts that formed a
resync mark early in the search window gave displaced jobs. 5.1% of bursts
overlapped the next mark, and 50,321 marks were missed; 152 of 1,000,152
drawn bursts turned the mark into a closing mark and are not in the counts.
One burst_slip defect was taken out for the same reason, its burst bits
forming a closing mark inside the search window.

The burst_slip class keeps a misframed residual of 0.84% under the rule,
against 1.13% without it. In these defects the forward window trips inside
the burst, so ``D`` lies below the slip and the engine writes its own
backward results above ``D``. Below the slip those results are misframed,
and where the engine's window trips more than ``W - 1 + G`` codewords below
the slip, the misframed words just below the slip go out clear. The rest of
the class's residual is the burst's own garbage, as in the burst class.

5 Reset-value candidates
========================

The table below gives the sweep of seed 2 at ``G`` 15, 20,000 defects a
class and setting, with the displaced-job rule on. Slips left no wrong
clear pair at any setting (below 0.019% at 95%). *Misframed* is the
burst_slip share with a wrong pair outside the burst. The flip column is the
erasures per single-bit flip.

===  ===  ==========  ==========  ==========  ==========  ==========  ==========  ==========
W    H    Slip        Burst       Burst       Burst_slip  Burst_slip  Burst_slip  Flip
          erased      wrong (%)   erased      wrong (%)   misframed   erased      erased
                                                          (%)
===  ===  ==========  ==========  ==========  ==========  ==========  ==========  ==========
16   1    52.8        3.8         64.8        2.1         0           116.2       6.76
16   2    47.3        11.5        57.5        7.4         0.005       107.9       0.12
16   3    42.2        20.5        50.0        13.9        0.210       99.0        0.12
16   4    38.5        29.6        43.0        21.9        0.900       89.5        0.12
16   5    38.5        38.9        36.5        31.6        3.175       80.8        0.12
16   6    45.1        48.1        30.6        42.3        7.440       74.9        0.12
24   2    61.2        11.5        69.9        6.6         0           119.8       0.12
24   3    56.0        20.5        61.1        12.0        0           111.3       0.12
24   4    51.1        29.6        53.0        18.7        0.035       102.0       0.12
24   5    47.0        38.7        45.4        26.1        0.265       92.9        0.12
32   3    69.4        20.5        71.9        10.7        0           122.8       0.12
32   4    64.5        29.6        62.6        16.6        0.005       113.9       0.12
===  ===  ==========  ==========  ==========  ==========  ==========  ==========  ==========

A guard of 8 saves 2 to 13 erasures a defect, but triples the misframed
residual at ``W`` 16 (2.74% against 0.90% at ``H`` 4), so the guard is best
left at 15. ``H`` alone sets the burst residual, from 3.8% at 1 to 48% at 6,
whatever ``W`` and ``G``. Each step of 8 in ``W`` adds 10 to 14 erasures a
defect at ``H`` 4 or below, and shortens the engine's trip lag relative to
its window, which brings the misframed residual down. ``H`` 1 makes each
flip that leaves an invalid word (11.75% of flips) a loss, of 45 to 85
erasures; from ``H`` 2 up such a flip costs only its own codeword.

The figures favour a lower threshold over a longer window. At ``W`` 16 and
``G`` 15, ``H`` 2 brings the misframed burst_slip residual from 0.90% to 1
in 20,000 and the burst residual from 29.6% to 11.5%, for 9 (slip), 15
(burst) and 18 (burst_slip) more erasures a defect. Keeping ``H`` at 4 and
taking ``W`` to 24 brings the misframed residual to 0.035% for 10 to 13 more
erasures, but leaves the burst residual at 29.6%. ``W`` 24 with ``H`` 3
leaves no misframed pair in 20,000 for 3 to 9 more erasures than ``W`` 16
with ``H`` 2, with a burst residual of 20.5%.

The reset threshold was set to ``H`` 2 from these figures, with ``W`` 16
and ``G`` 15 kept. The runs below repeat section 4 at the new reset values,
with 1,000,000 defects a class, seed 1, the rule on and off, at commit
``0164164`` (same bench and model as ``ec646a6``).

.. code-block:: text

   make defect-stats DEFECT_CLASS=CLASS DEFECT_COUNT=1000000 DEFECT_SEED=1 \
        DEFECT_ARGS="+windows=16 +thresholds=2 +guards=15 +rules=1,0"

   RESULT       slip  16   2  15   on 1000000      0      0       0  0.000000  0.000000  0.000004   0.00000     47.261     0      0      0 1000000 1000000
   RESULT       slip  16   2  15  off 1000000    147      0     147  0.000147  0.000125  0.000173   0.00050     47.249     0      0      0 1000000 1000000
   RESULT      burst  16   2  15   on 1000000 116351 105188       0  0.116351  0.115724  0.116981   0.36059     57.521 50612    152  50321  843868      22
   RESULT      burst  16   2  15  off 1000000 116351 105188       0  0.116351  0.115724  0.116981   0.36059     57.521 50612    152  50321  843868      22
   RESULT burst_slip  16   2  15   on 1000000  72973      0     109  0.072973  0.072465  0.073484   0.22917    108.266     0      1      0 1000000 1000000
   RESULT burst_slip  16   2  15  off 1000000  72979      0     121  0.072979  0.072471  0.073490   0.22923    108.265     0      1      0 1000000 1000000

The table below compares the two reset values, with the rule on.

==========  ====================  ====================  ==========  ==========
Class       With wrong pairs (%)  Misframed (%)         Erased,     Erased,
            ``H`` 4 / ``H`` 2     ``H`` 4 / ``H`` 2     ``H`` 4     ``H`` 2
==========  ====================  ====================  ==========  ==========
slip        0 / 0                 0 / 0                 38.44       47.26
burst       29.37 / 11.64         0 / 0                 43.12       57.52
burst_slip  21.47 / 7.30          0.838 / 0.011         89.77       108.27
==========  ====================  ====================  ==========  ==========

6 Checks seen failing
=====================

Each check of the bench was run on an input that must fail it, at commit
``ec646a6`` unless noted. The table below gives the input and what the bench
printed.

==================================  ==========================================  ===========================================
Check                               Input                                       Result
==================================  ==========================================  ===========================================
no wrong clear pair (``+exact``)    slip, seed 3, 20,000 slips, rule off        ``FAIL 1753 wrong clear pairs at W 16 H 4
                                                                                G 15, rule off``, BENCH FAIL, make exit 2
no wrong clear pair (``+exact``)    the same with the rule on and 3 wrong       ``FAIL 3 wrong clear pairs``, BENCH FAIL,
                                    pairs planted in clear lanes of track 0,    make exit 2
                                    interval 1 (``+plant=3``)
counts add up to the record's       a copy of the bench that counts each        ``FAIL 40 records not fully attributed``,
totals                              defect over its own interval only; burst,   BENCH FAIL
                                    seed 2, 20,000 bursts
==================================  ==========================================  ===========================================

The same slip run with the rule on and ``+exact`` passed with no wrong pair.

7 Not run
=========

The bench measures the model, not the RTL. The RTL is held to the model by
the top-level testbench, whose slip runs include a late-tripping slip, but
the residual figures themselves were not measured on the RTL. Defects on several tracks of one
interval, defects in intervals next to each other, two slips in an interval,
slips of more than one bit and bursts over the sync or closing mark were not
drawn. The flip class was not run with the rule off or at 1,000,000 flips.
Settings other than those in section 5 (``W`` below 16, ``G`` between 0 and
8) were not swept. Random bit errors at a given rate, which decide how often
two invalid words meet in one window at a low ``H``, were not modelled, so
the erasure cost of ``H`` 2 beyond single flips is open.
