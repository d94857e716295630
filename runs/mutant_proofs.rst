.. ============================================================================
.. mutant_proofs.rst
.. Proofs and kills of the surviving mutants
.. ============================================================================

=============================
Surviving mutant proofs
=============================

1 Mutants
=========

Of the 53 mutants that the sign-off mutant check drew (``--only mutants``,
default seed), the bench caught 48 and the check's own proof replaced three.
Two survived: they changed no output of the twelve bench runs, and the
check's proof of each stopped at its limit. That run took 402 s. The table
below gives both as the check's mutant list states them, and the unit that
each proof covers.

======  ==============================  ==============================================  ==============================
Number  Place                           Change                                          Unit of the proof
======  ==============================  ==============================================  ==============================
8       ``rtl/align_writer.sv:278``     bit 1 of ``mask_high`` stuck at 1 in the        ``align_writer``, all inputs
                                        upper-bound compare of ``range_mask`` bit 36    free
                                        of buffer 1 (``$le``, pin B)
92      ``rtl/track_merge.sv:269``      next ``active`` of track 15 stuck at 1 when     track 15's merge and its
                                        ``process_end`` holds, whatever                 mutant under two guarantees,
                                        ``pending_final`` holds                         proved of decoder group 3 and
                                                                                        its framers
======  ==============================  ==============================================  ==============================

Mutant 8 is harmless by construction: 36 ends in two zero bits, so
``36 <= mask_high`` does not depend on the two low bits of ``mask_high``.
Mutant 92 differs only after the final interval of a record ends, when the
merge stays active where it would go idle. Its harm would come from a decoded
word of track 15 that arrives before the track joins the next record; the
framer can still cut one, the next interval's codeword 0, in the cycle it
misses the closing mark. That word changes only the low lane, the first flag
bit and the forward marks of the merge's packing registers, and the next
record's codeword 0 writes all of them before any is read. The proof
therefore needs two facts of the framers and the decoder, and is split at
them.

2 Method
========

Each mutant is a patch in ``tests/cases/mutants/``, applied without fuzz to
a copy of the unit's RTL under ``build/mutant-proofs``. ``make
mutant-proofs`` builds both copies, runs each proof and fails unless every
survivor is proved; no answer, a time-out or a missing tool fails as a
difference does. It is not part of CI.

Mutant 8 is proved by the equivalence checker in its reset mode, with
registers free rather than paired: both designs leave one cycle of reset
together and must agree on every output in every following cycle, inputs
free, including the reset. The checker takes word-level RTL only on its
golden side, so the mutant enters as a synthesized netlist, and two proofs
cover it: the netlist against the mutant's own RTL, and the netlist against
the RTL as it stands.

The equivalence checker gave no answer on mutant 92 in four settings of its
start values and budget, after 8 to 15 minutes each (Abalone-TRA build tools,
section 5), and PDR on both merges over one copy of the decoder group did
not finish either (section 3). Mutant 92 is therefore proved in two parts on
the open tools, by assume and guarantee. Both parts start from the same
reset, and the guarantees are stated over the same signals in both: the
merge's inputs and the state of the RTL merge, which is the same function of
those inputs in each part.

* ``track_merge_final_active``: a harness holds the merge and its mutant
  side by side on free inputs and asserts in every cycle that all their
  outputs agree. It assumes two guarantees. While the RTL merge is idle after
  a final interval, every decoded codeword that arrives is codeword 0. After
  a join, the first decoded codeword is codeword 0.
* ``track_merge_final_active_guarantees``: decoder group 3, its four framers
  and track 15's RTL merge, with the framer and record inputs free, assert
  both guarantees, and PDR must prove them from reset.

Without either assumption the first part fails, so both are needed (checked
once on an edited copy of the harness, not part of the target). The earlier
harness with both merges on one copy of the decoder group and four
invariants is kept as the case ``track_merge_final_active_pair``.

Yosys 0.69 (read_slang) reads each harness, drops the RTL's own assertions,
starts every register at zero, applies one cycle of reset and leaves the
reset free afterwards. PDR of ABC, under SymbiYosys v0.68, must then prove
the assertions for all reachable states.

3 Results
=========

The table below gives each run of the target; times are wall time on this
machine with 4 threads for the equivalence checker and one for PDR. The
rows of mutant 8 and the last rows of mutant 92 are from ``make
mutant-proofs`` at commit eabdadb, which took 38 s and printed
``mutant-proofs: 3 of 3 proved``.

==============================  ===========================================  =========  ==========================
Case                            Tool                                         Time       Verdict
==============================  ===========================================  =========  ==========================
mutant 8                        equivalence checker 0.14.0, mode reset       3 s        EQUIVALENT, both proofs
mutant 92, checker              equivalence checker 0.14.0, mode reset       490 s to   INCONCLUSIVE, no relation
                                                                             900 s      between the registers
mutant 92, one decoder group    Yosys 0.69, SymbiYosys v0.68, ABC ``pdr``    1200 s     undecided at the limit;
                                                                             (limit)    three invariants proved
mutant 92, merges               Yosys 0.69, SymbiYosys v0.68, ABC ``pdr``    3 s        PASS under the guarantees
mutant 92, guarantees           Yosys 0.69, SymbiYosys v0.68, ABC ``pdr``    32 s       PASS, both guarantees
==============================  ===========================================  =========  ==========================

For mutant 8 the checker printed, for each of the two proofs::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode reset, with registers free (not paired one to one), assuming the run
    starts from a reset, 1 ticks of clock: reset_n=0

Mutant 92 is proved equal from reset. The target printed::

    align_writer_range_mask checker 3 s: proved
    track_merge_final_active pdr 3 s: proved
    track_merge_final_active_guarantees property 32 s: proved
    mutant-proofs: 3 of 3 proved

On the one decoder group, in an earlier run of the target (``make
mutant-proofs MUTANT_TIMEOUT=1200``), PDR proved three invariants and ran
out of time on ``invariant_active`` at frame 454 and ``outputs_agree`` at
frame 76. Without the invariants that model ran for more than 30 minutes,
and the model with two full copies of the framers for 45 minutes, with no
answer and no counterexample.

4 Seen failing
==============

Three faults were run through the same target, one for each method. The
table below gives what the target printed (the last two at commit eabdadb,
``make mutant-proofs MUTANT_PROOFS="track_merge_joined_count
track_framer_join_index"``, 4 s).

================================  ==========================================  ==========================================
Case                              Change                                      Result
================================  ==========================================  ==========================================
``align_writer_range_mask_bit2``  bit 2 instead of bit 1 of ``mask_high``     NOT-EQUIVALENT (exit 1) at
                                  in the same compare                         ``ram_mask[100]``; target fails, 1 of 2
``track_merge_joined_count``      track 15's ``interval_count`` set to 1      PDR FAIL, ``outputs_agree`` at step 1 of
                                  instead of 0 when it joins                  the merge pair; target fails, 0 of 2
``track_framer_join_index``       the framer numbers its first codeword       PDR FAIL, ``environment_join`` at step
                                  after a sync mark 1                         29; target fails, 0 of 2
================================  ==========================================  ==========================================

The guarantee ``environment_final`` was not seen failing on its own. On a
copy whose framer numbers the codeword after 239 as 1, a fault that shows
only after a whole interval, PDR found no counterexample in the 7 minutes it
was given before it was stopped.

The bench catches the first of these as well: in the simulator, the
workload and buffer_pair runs end in BENCH FAIL with the patched copy
(``FAIL data set 1 word 915 lane 2 ... got 0000 erase 1, expected dd6f``),
and the workload run passes on the RTL as it stands.

5 Patches
=========

Each patch starts with a line that marks it as a deliberate mutant, then a
unified diff against ``rtl/``. The target applies it with ``--fuzz=0``, so a
patch follows code that moves but stops when the lines it changes are edited.
To regenerate one, copy the RTL file, make the change again and write
``diff -u --label a/rtl/FILE --label b/rtl/FILE rtl/FILE COPY`` under the
marking line. The survivors' numbers and lines come from the mutant list of
a fresh ``--only mutants`` run, whose draw follows each expression's text.

6 What rests on reasoning
=========================

* Mutant 92's proof is sound only as a pair: the merges are proved equal
  under the guarantees, and the guarantees are proved of the framers and
  decoder. Both parts start from the same reset, and each guarantee reads
  only the merge's inputs and the state of the RTL merge.
* The unit of the guarantees covers decoder group 3 alone, with the record
  inputs free, which covers every sequence that the record control gives.
  The other groups, the recovery engines and the alignment writer only read
  the merge's outputs, which the proof shows equal, so nothing of theirs
  returns.
* Both open-tool models start from zero in the registers without a reset,
  and the x arms that the reader writes for unused branches are taken alike
  in both copies of a pair. The checker's proofs of mutant 8 take its own
  default start for those registers.
* The checker's proof of mutant 8 goes through a netlist of the mutant; the
  chain holds because both links are proofs from reset with free inputs.

7 Release 1.1 survivors
=======================

The sign-off mutant check of release 1.1 passed its bars, with 28 of 30
mutants caught in the general draw and 15 of 20 in control logic. Seven
survived. Mutants 8 and 92 are the release 1.0 survivors, proved by the
cases above. Four of the five new ones sit in a clock gate's enable or in a
register behind a gate. Such a register keeps its own load condition, and
the gate's enable is the OR of the group's conditions, so the bench does
not see the change unless one condition opens the gate while another is
false. The open stand-in gate of the earlier proofs would hide exactly
that, so it is not used for these mutants.

The table below gives each survivor, the method that settles it and its
result. Bench runs are described in *Mutant bench runs*, section 4. Times
are wall time on this machine.

======  ===============================  ==============================================  =====================  =======  ===================================
Number  Place                            Change                                          Method                 Time     Verdict
======  ===============================  ==============================================  =====================  =======  ===================================
8       ``rtl/align_writer.sv:295``      bit 1 of ``mask_high`` stuck at 1 in the        equivalence checker    3 s      proved (section 3)
                                         compare of ``range_mask`` bit 36, buffer 1
92      ``rtl/track_merge.sv:312``       next ``active`` of track 15 stuck at 1 when     PDR, two parts         2 s and  proved (section 3)
                                         ``process_end`` holds                                                  51 s
11      ``rtl/counter_bank.sv:47``       bit 13 of the saturating sum stuck at 0 in      register ring bench,   1 s      killed
                                         ``erased`` of track 15                          ``erased_counts``
93      ``rtl/counter_bank.sv:96``       ``misc_clock_enable`` stuck at 1                equivalence checker,   3 s      proved
                                                                                         both netlists
94      ``rtl/track_merge.sv:182``       ``pending_erase`` inverted in the load of       framing cases bench,   1 s      killed
                                         ``erase_word`` and ``erase_parity``, track 0    ``miss_parities``
102     ``rtl/track_framer.sv:407``      ``decided`` stuck at 1 as the load condition    framing cases bench,   1 s      killed
                                         of ``post_job``, track 2                        ``waiting_job``
109     ``rtl/track_framer.sv:170``      ``cut_now`` stuck at 1 as the load condition    framing cases bench,   1 s      killed
                                         of ``cut_index``, track 9                       ``early_mark``
======  ===============================  ==============================================  =====================  =======  ===================================

7.1 Mutant 93
-------------

The gate of the five other counters is held open. Each of those counters
loads the saturating sum of its own value and its sampled amount, and the
amounts are zero whenever the RTL enable is low, so an extra load writes
the value it already holds. The case ``counter_bank_misc_enable`` proves
this from reset with the method ``netlists``. Both copies of the counter
bank are synthesized with the kit's slow Liberty and the real clock gate
cell, and the equivalence checker compares the two netlists with registers
free, mode reset, the scan enable held low and each library clock gate read
as the enable of its flip-flops. Every input of the unit is free, which
covers whatever the core sends. The checker printed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode reset, with registers free (not paired one to one), assuming inputs
    held at constants: scan_enable=0; the run starts from a reset, 1 ticks of
    clock: reset_n=0; clock_gates: as_enables (a library clock gate may stand
    for the enable of its flip-flops)

The case ``counter_bank_misc_data_set`` drops ``data_set`` from the same
enable, so that a data set alone is not counted. The same method reports
NOT-EQUIVALENT (exit 1) on it, and the target fails.

7.2 Mutant 102
--------------

The interval gate of track 2 opens on ``sync_found`` or ``decided``, so
the mutant adds a load of ``end_erase``, ``end_final`` and ``post_job`` on
a sync mark alone. A sync mark is found only in the SEARCH state, which the
framer reaches from an ending interval only through DONE and
``record_end``. The merge reads ``end_erase`` and ``end_final`` in the cycle
after ``decided`` only. It reads the loss and declaration points of
``post_job`` while the erasure of a missed mark drains, and the dispatcher
reads ``post_job`` when it grants the track's waiting job.

The earlier reasoning held that neither read is still due at the next sync
mark, because the aligner ends a record only after every data set. That is
not so after a long stall of ``c1_ready``. The aligner counts a closed
track as present only while it is one to four intervals ahead of the data
set to be sent, so once every track has closed five or more intervals
ahead, the record ends without its later data sets and without waiting for
the last jobs. The framing cases test ``waiting_job`` builds that case
(*Mutant bench runs*, section 4.4). Record A's last job on track 2 is still
waiting when the track finds record B's sync mark, 45 cycles after A ends,
and is granted 870 cycles later. On the mutant it is granted with B's sync
mark, ``L`` 209, ``D`` 239, displaced and of parity 0, and it erases
codewords 0 to 111 of track 2 in B's data set 0. The RTL passes and the
mutant fails, from unknown values and from all ones. The kill counts on the
base. At six engines the two runs from unknown values, made by hand, give
the same verdicts.

An erasure still draining when the next sync mark is found was not made to
change an output, and the following is reasoning only. Its words go to
flag words of the ending interval's parity, which the next record's merge
writes again, chunk by chunk, before the aligner reads them. No proof was
attempted, since the test settles the mutant.

7.3 Runs
--------

``make mutant-proofs`` holds ``counter_bank_misc_enable`` beside the three
earlier cases. The target at this revision printed::

    align_writer_range_mask checker 3 s: proved
    track_merge_final_active pdr 2 s: proved
    track_merge_final_active_guarantees property 51 s: proved
    counter_bank_misc_enable netlists 3 s: proved
    mutant-proofs: 4 of 4 proved

The guarantees took 51 s here against 32 s in section 3. The failing case
``counter_bank_misc_data_set`` was run on its own
(``make mutant-proof-counter_bank_misc_data_set
MUTANT_PROOFS=counter_bank_misc_data_set``), which printed::

    counter_bank_misc_data_set netlists 1 s: NOT PROVED

7.4 What rests on reasoning
---------------------------

* The proof of mutant 93 reads each kit clock gate as the enable of its
  flip-flops, which the checker allows only for a library gate cell. The
  gate's own timing and glitches are outside the claim, as they are for
  every functional proof of the release.
* The proof covers the counter bank alone with all inputs free, which
  includes every sequence of events that the core can send.
* The kill of mutant 102 rests on the aligner ending a record early after
  a long stall of ``c1_ready``, which the specification does not describe
  (*Mutant bench runs*, section 5). If the aligner sent every data set
  before the end of a record, the job would be granted before the next
  sync mark and this path would not show the mutant.

8 Release 1.3 survivor 102
==========================

Survivor 102 (``rtl/track_framer.sv``, ``decided`` stuck at 1 as the load
condition of ``post_job``, ``end_erase`` and ``end_final`` of track 2) was
killed on release 1.2 by the stall of section 7.2. On the patched copy of
release 1.3 the bench runs of the mutant (``post_load``, ``post_load_ones``
and ``e6_post_load``) pass the rebuilt ``waiting_job`` test, and ``make
mutant-benches`` with ``VARIANT=fix`` ends with 30 of 33 runs as expected.
The survivor is therefore taken up by proof here, on the record-end patch as
committed at e6f7c5e.

8.1 Reachability
----------------

With the scan enable low the interval gate opens only on ``sync_found`` or
``decided``, so the mutant adds a load on a sync mark alone, and a sync mark
is found only in SEARCH. In the patched copy a framer comes back to SEARCH
from an ended record only through DONE and ``record_end``, and the aligner
ends the record only when every joined track has ended and is no longer
present. A track stops being present only after the data set in which it
is one interval ahead, and that data set starts only once the track has no
job pending. The track posts no job after its final mark, so no job of
track 2 waits when it finds the next sync mark. An erasure of a missed
closing mark is written before that data set reads the track's flag words,
because the alignment writer holds those reads behind it. The mutant's
values are then loaded again at the next mark decision before anything reads
them.

This rests on ``job_pending`` covering every waiting job. It does because a
job ends, or is abandoned, within 1,792 cycles of its mark, while the same
track's next mark comes at least 2,040 cycles later, so no engine still
finishes a track's earlier job when that track posts again.

8.2 Method
----------

The proof is split where the block reads the three fields, in the manner of
mutant 92 (section 2). Both parts read the same unread window of track 2's
framer, from reset to the first mark decision and from each sync mark (the
cycle of ``joined``) up to the next decision (the cycle before
``end_valid``). The table below gives the cases of ``tests/cases/mutants/``,
which ``make mutant-proofs VARIANT=fix`` runs on the patched copy.

===================================  ==========  ============================================
Case                                 Method      Claim
===================================  ==========  ============================================
``track_framer_post_load_read``      netlists    the framer and its mutant agree on every
                                                 output, the three fields hidden in the
                                                 unread window (``track_framer_read.sv``)
``track_framer_post_load_guard``     property    in the whole block, no grant of track 2's
                                                 job, no erasure load or drain of its merge
                                                 and no ``end_valid`` falls in the window
                                                 (``track_framer_read_guard.sv``)
``track_framer_post_load_guard_e6``  property    the same at ``TRA_ENGINE_COUNT`` 6
===================================  ==========  ============================================

The framer case plants the change with ``track_framer_post_load_unit.patch``,
which leaves out the track parameter of the bench patch because the unit is
track 2's framer. Both copies are synthesized with the kit's clock gate, and
the equivalence checker compares the netlists from reset with registers
free, the scan enable held at 0 and each gate read as its enable, as for
mutant 93.

The guard cases hold the patched block with free detector, C1, ring and
reset inputs. Clock gates are the open stand-in, and the SRAM macros are
stand-ins (``sram_free.sv``) whose read data the model ``tools/guard_model.ys``
leaves free in every cycle, which covers any data the buffers could return.
Both clocks take one clock, and scan and test mode are held at 0. PDR must
prove the three assertions from reset, as for the other property cases.

Together the parts would give the mutant equal to the patched block from
reset. The base's grant register also loads ``post_job`` in cycles without
a grant, but an engine takes its job only in the cycle after a grant, so
those loads reach nothing.

8.3 Results
-----------

Each case ran as its own target on a copy patched at e6f7c5e, the two guards
side by side, with ``make VARIANT=fix FIX_SRC=build/m102-src
MUTANT_BENCH_BUILD=build/mutant-benches/m102
MUTANT_BUILD=build/mutant-proofs/m102-head mutant-proof-CASE`` after ``make
fix-source FIX_SRC=build/m102-src``. The table below gives the runs. Times
are wall time, with 4 threads for the equivalence checker and one for PDR.
Sampled once a minute, no PDR run held more than 0.9 GB.

===================================  =========================================  =========  ================================
Case                                 Tool                                       Time       Verdict
===================================  =========================================  =========  ================================
``track_framer_post_load_read``      equivalence checker 0.14.0, netlists,      2 s        EQUIVALENT
                                     mode reset
``track_framer_post_load_guard``     Yosys 0.69, SymbiYosys v0.68, ABC ``pdr``  3,006 s    undecided at the limit, last
                                                                                (limit)    frame 53
``track_framer_post_load_guard_e6``  Yosys 0.69, SymbiYosys v0.68, ABC ``pdr``  3,011 s    undecided at the limit, last
                                                                                (limit)    frame 77
===================================  =========================================  =========  ================================

The targets printed::

    track_framer_post_load_read netlists 2 s: proved
    track_framer_post_load_guard property 3006 s: NOT PROVED
    track_framer_post_load_guard_e6 property 3011 s: NOT PROVED

and the equivalence checker::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode reset, with registers free (not paired one to one), assuming inputs
    held at constants: scan_enable=0; the run starts from a reset, 1 ticks of
    clock: reset_n=0; clock_gates: as_enables (a library clock gate may stand
    for the enable of its flip-flops); the control rule is a best-effort
    guard, no clock-crossing sign-off

The guard models hold 7,734 registers, 1,252 inputs and 95,134 AND gates at
two engines, and 11,435 registers, 1,516 inputs and 209,673 AND gates at
six. Both PDR runs were stopped by the limit of 3,000 s with no
counterexample and no proof. The same three cases gave the same verdicts on
a copy made earlier from the working copy of the record-end patch, whose
counter events were five bits wide and whose backlog term had no reset (2 s,
and 3,008 s at frame 85 and 3,012 s at frame 12 for the guards). ``make
mutant-benches`` on the copy patched at e6f7c5e printed ``mutant-benches:
30 of 33 runs as expected``, the three runs of the mutant still passing, and
``make mutant-proofs`` on the base still proves its four cases.

Once the reset synchronizer's test bypass became a library mux cell, both
guard cases stopped at elaboration (``unknown module 'sg13g2_mux2_1'``) and
the target printed NOT PROVED for each in 0 s, which a clean ``make
signoff`` showed. The cases now read the cell's simulation model. Run again
on the release 1.4 RTL (``make fix-mutant-proof-CASE`` at commit b57e328),
the guards were again stopped by the limit with no counterexample and no
proof: 3,006 s at frame 34 with two engines and 3,009 s at frame 68 with
six.

The table below gives the state of the survivor before and after these
runs.

==================================  ===========================  ===========================
Item                                Before                       After
==================================  ===========================  ===========================
Bench runs of the mutant            pass, 30 of 33 as expected   unchanged
Framer with the fields as read      not run                      proved, 2 s
Guard of the whole block            not run                      undecided at 3,000 s, two
                                                                 and six engines
Survivor 102                        open, no proof               open, proof undecided
==================================  ===========================  ===========================

8.4 Seen failing
----------------

Both parts were run once on an edited copy that is not committed.

* On a copy of the framer harness whose unread window leaves out the cycle
  of ``joined``, the equivalence checker reported NOT-EQUIVALENT (exit 1),
  ``Found difference for PO: read_end_erase``, with ``u_framer.post_job``
  among the points that differ. The mutant's load on a sync mark shows
  there.
* On a copy of the patched RTL whose merges leave reset with
  ``erase_valid`` set, PDR on the two-engine guard failed after 37 s. ABC
  printed ``Output 1 of miter "model/design_aiger" was asserted in frame
  0``, and SymbiYosys ``engine_0 (abc pdr) returned FAIL``. SymbiYosys then
  stopped in its conversion of the trace with an ``AssertionError`` and
  ended the task as ERROR (rc 16), so no trace was written. The target
  counts either ending as not proved.

8.5 What rests on reasoning
---------------------------

* Survivor 102 is not proved. The guard gave no answer at either engine
  count, so its claim rests on the reasoning of section 8.1, and the framer
  part alone shows only where the mutant can differ.
* The reasoning takes every job to end before its deadline, 1,792 cycles
  after its mark, which the *Abalone-TRA functional specification*, section
  4.3, states for every input that it allows. A fault that holds an engine
  past the deadline, as the force in the engine cases bench does, is outside
  it.
* The guard model takes both clocks as one, starts the registers that have
  no reset at zero and leaves the SRAM read data free in every cycle.
* With the scan enable high the interval gate opens in every cycle, and the
  mutant loads the fields in every cycle, so a grant after a shift would
  differ. The function modes hold ``scan_en`` low (*Abalone-TRA physical
  design*, section 7.1), and every functional proof holds it at 0.
* No bench case was written to kill the mutant, since section 8.1 finds no
  path. The three bench runs stay in the cases as misses.
