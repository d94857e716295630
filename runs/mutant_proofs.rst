.. ============================================================================
.. mutant_proofs.rst
.. Proofs of the two surviving mutants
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
92      ``rtl/track_merge.sv:269``      next ``active`` of track 15 stuck at 1 when     decoder group 3, its four
                                        ``process_end`` holds, whatever                 framers and track 15's merge,
                                        ``pending_final`` holds                         all inputs free
======  ==============================  ==============================================  ==============================

Mutant 8 is harmless by construction: 36 ends in two zero bits, so
``36 <= mask_high`` does not depend on the two low bits of ``mask_high``.
Mutant 92 differs only after the final interval of a record ends, when the
merge stays active where it would go idle. Its harm would come from a decoded
word of track 15 that arrives before the track joins the next record; the
framer can still cut one, the next interval's codeword 0, in the cycle it
misses the closing mark. The proof has to show that this word never reaches
an output, so its unit holds the framers and the decoder that bound when
results arrive.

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
section 5). That proof alone therefore runs on the open tools. A harness
holds the merge and its mutant side by side on one copy of the decoder group
and its framers, and asserts in every cycle that all outputs of the two
merges agree. Four invariants stand beside that assertion: the merge is
active whenever it has seen codeword 239, the two ``active`` flags differ
only while the framer cuts nothing but codeword 0, and the words and flags
that the extra codeword 0 writes differ only until the next codeword taken is
codeword 0. They are proved with the comparison, never assumed. Yosys 0.69
(read_slang) reads it, drops the RTL's own assertions, starts every register
at zero, applies one cycle of reset and leaves the reset free afterwards; PDR
of ABC, under SymbiYosys v0.68, must then prove the assertion for all
reachable states. The decoded data, its validity flag and the framer's loss
outputs reach the merges from free inputs, a superset of what the framers
give.

3 Results
=========

The table below gives each run of the target; times are wall time on this
machine with 4 threads for the equivalence checker and one for PDR.

=============================  ===========================================  =========  ==========================
Case                           Tool                                         Time       Verdict
=============================  ===========================================  =========  ==========================
mutant 8                       equivalence checker 0.14.0, mode reset       4 s        EQUIVALENT, both proofs
mutant 92, checker             equivalence checker 0.14.0, mode reset       490 s to   INCONCLUSIVE, no relation
                                                                            900 s      between the registers
mutant 92                      Yosys 0.69, SymbiYosys v0.68, ABC ``pdr``    1200 s     undecided at the limit;
                                                                            (limit)    three invariants proved
=============================  ===========================================  =========  ==========================

For mutant 8 the checker printed, for each of the two proofs::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode reset, with registers free (not paired one to one), assuming the run
    starts from a reset, 1 ticks of clock: reset_n=0

Mutant 92 is not proved. In the target's last run
(``make mutant-proofs MUTANT_TIMEOUT=1200``) PDR proved three invariants
and then ran out of time on the other two properties::

    Proved output 1 in frame 3.        invariant_last
    Proved output 3 in frame 120.      invariant_words
    Proved output 2 in frame 127.      invariant_top

When the limit stopped it, ``invariant_active`` had reached frame 454 and
the comparison ``outputs_agree`` frame 76, both still open. The target then
failed, as an undecided proof must::

    align_writer_range_mask checker 3 s: proved
    track_merge_final_active pdr 1200 s: NOT PROVED
    mutant-proofs: 1 of 2 proved Without the invariants, the same model ran for
more than 30 minutes, and the model with two full copies of the framers for
45 minutes, with no answer; none of the runs found a counterexample either. The
next step is an invariant that ties the merge's ``end_pending`` and
``pending_final`` to the framer's mode, which ``invariant_active`` needs in
order to become inductive.

4 Seen failing
==============

Two mutants that do change outputs were run through the same target, one
for each method. The table below gives what the target printed.

================================  ==========================================  ==========================================
Mutant                            Change                                      Result
================================  ==========================================  ==========================================
``align_writer_range_mask_bit2``  bit 2 instead of bit 1 of ``mask_high``     NOT-EQUIVALENT (exit 1) at
                                  in the same compare                         ``ram_mask[100]``; target fails, 1 of 2
``track_merge_joined_count``      track 15's ``interval_count`` set to 1      PDR FAIL, ``outputs_agree`` at step 9;
                                  instead of 0 when it joins                  target fails, 0 of 1
================================  ==========================================  ==========================================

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

* Mutant 92 is open. That it changes no output rests on the argument in
  section 1 alone, which is not a proof, and the target fails on it.

* Mutant 92's harness uses one copy of the framers and the decoder for both
  merges. This stands on the two designs holding the same unmutated framers
  and decoder, fed from the same inputs and the same start.
* The unit of mutant 92 covers decoder group 3 alone. The other groups,
  the recovery engines and the alignment writer only read the merge's
  outputs, which the proof shows equal, so nothing of theirs returns.
* Both open-tool copies start from zero in the registers without a reset,
  and the x arms that the reader writes for unused branches are taken alike
  in both. The checker's proofs of mutant 8 take its own default start for
  those registers.
* The checker's proof of mutant 8 goes through a netlist of the mutant; the
  chain holds because both links are proofs from reset with free inputs.
