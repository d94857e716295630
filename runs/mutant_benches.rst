.. ============================================================================
.. mutant_benches.rst
.. Unit and case benches against the RTL and its mutants
.. ============================================================================

==========================
Mutant bench runs
==========================

1 Bench
=======

``tb/engine_cases_tb.sv`` drives the whole block from the detector inputs
with records that the reference model plays, at the reset settings (``W``
16, ``H`` 2, ``G`` 15), and checks every C1 word against the model. Each
test holds exactly one job, so engine 0 takes it, and the bench checks that
engine 0 started it. The counters are read in place in the counter bank,
because the ring's read path is covered by the top-level testbench. The
bench ends in BENCH PASS or BENCH FAIL.

``stash_boundary`` deletes a bit at codeword 100 of track 5 in interval 3
and chooses the pairs from there to 137 so that the misframed forward words
are valid up to 135 and invalid at 136 and 137. The forward window trips at
``D`` = 137, a displaced job follows, and its own window trips at 97, which
erases up to 127. Since ``D`` = 4w + 1, the engine holds codewords 139 and
138 until the word ends with 137 and 136, and that write carries only the
held lanes, with its low mask bound taken from ``stash_low``. The bench
requires codeword 138 to differ from what the same lane held two data sets
before, so that a lost lane shows at C1.

``deadline`` invalidates codewords 100 and 101 of track 9 in interval 1,
which declares a loss at ``D`` = 101 with ``L`` = 71, and the mark is found
in place. The engines never wait on ``c1_ready`` (specification, section
4.3), so the bench forces engine 0's ``read_launch`` low for the whole job,
as if the track buffer never answered, and releases it at the abandon. The
job then decides only what the writer's last words hold. The bench checks
that the abandon comes 1,792 cycles after the cycle that carries the mark's
last bit, that the data set starts after it, that the lanes of track 9 fit
a job that decided 239 down to a codeword no lower than 235 (specification,
sections 4.3 and 5), and that ``JOBS_POSTED``, ``JOBS_ABANDONED``,
``DATA_SETS``, ``LOSSES`` and ``ERASED`` match.

2 Runs
======

``make mutant-benches`` runs each case of ``tests/cases/mutants/cases.mk``
and fails unless every run ends as the case expects: BENCH PASS on the RTL
as it stands, BENCH FAIL on a copy of ``rtl/`` under
``build/mutant-benches`` patched without fuzz. The stash register has no
reset, so the bench runs from a clean reset with it unknown, or with a
power-up value set before reset (``+stash_start=N``). The table below gives
the runs of the target at commit eabdadb, in the simulator with four
states. The whole target took 2.6 s of wall time.

=================  ==============  ========================================  ==============  ====
Run                Test            RTL                                       Bench           Time
=================  ==============  ========================================  ==============  ====
rtl_stash          stash_boundary  as it stands                              pass            1 s
rtl_stash_start3   stash_boundary  as it stands, stash power-up 3            pass            0 s
rtl_deadline       deadline        as it stands                              pass            0 s
stash_low          stash_boundary  ``recovery_engine_stash_low.patch``       fail, expected  1 s
stash_low_start3   stash_boundary  the same, stash power-up 3                fail, expected  0 s
abandon_keep       deadline        ``recovery_engine_abandon_keep.patch``    fail, expected  1 s
=================  ==============  ========================================  ==============  ====

The RTL run of ``deadline`` printed::

    FIGURE deadline_abandon_cycles 1792
    FIGURE deadline_decided_from 236

The mutant's patch removes the load of ``stash_low``, which is survivor 110
of the sign-off mutant check (``a_fire`` stuck at 0 in the logic of
``stash_low``, engine 0). The patch changes every engine, but the bench's
only job runs on engine 0. From a clean reset the register stays unknown,
the write mask of the held lanes is unknown, and the bench fails::

    FAIL data set 3 word 554: xXXxed2c1f6a1d18 0000, expected fcdbed2c1f6a1d18 0000

With a power-up value of 3 the write leaves out lane 2, and codeword 138
leaves with the data of two data sets before::

    FAIL data set 3 word 554: 3d94ed2c1f6a1d18 0000, expected fcdbed2c1f6a1d18 0000

``recovery_engine_abandon_keep.patch`` is a deliberate fault that makes an
abandoned job erase nothing. The deadline run fails on it::

    FAIL track 9: lanes of the abandoned job fit no boundary from 235 to 240 (found -1, L 71)

3 What rests on reasoning
=========================

* With power-up values 0, 1 and 2 the mutant passes ``stash_boundary``
  (run by hand on the patched copy, not part of the target). These values
  are argued to change no output. The correct value is 2 or 3, the value
  only sets the low bound of the write that carries the held lanes, and
  the extra or missing lanes of 0, 1 or 2 lie at or below ``D``, where the
  engine's flags decide. A flag is clear there only where the written
  backward result equals the forward result already in the lane. A lane
  below ``L`` would need ``D - L`` under 3, and ``D - L`` is at least
  ``W - 1 + G`` with ``W`` of 4 or more. No proof of this was run.
* The deadline run covers one job that decided four codewords from the
  history. A job abandoned in the middle of its reads, a trip in the cycle
  of the abandon and two jobs on one track buffer at the deadline are not
  run.
* The force on ``read_launch`` stands for a fault. No input sequence that
  the specification allows reaches the deadline.

4 Release 1.1 survivors
=======================

Four survivors of the release 1.1 sign-off mutant check are killed by
bench runs of their own. Each mutant is a patch in
``tests/cases/mutants/``, applied without fuzz to a copy of ``rtl/``, and
each run names its bench. A run with a start begins with every register of
the block at that two-state value (0 or 1) instead of unknown, so that a
mutant that never loads a register without a reset is seen failing from
either power-up value (x in the table is the usual unknown start). The
table below gives the runs of ``make
mutant-benches`` at commit 310467b, which printed ``mutant-benches: 21 of 21
runs as expected`` after 12 s of wall time.

======================  ==============  =====  ==============================  ==============  ====
Run                     Test            Start  RTL                             Bench           Time
======================  ==============  =====  ==============================  ==============  ====
rtl_erased_counts       erased_counts   x      as it stands                    pass            0 s
erased_bit13            erased_counts   x      survivor 11                     fail, expected  0 s
rtl_miss_parities       miss_parities   x      as it stands                    pass            1 s
rtl_miss_parities_ones  miss_parities   1      as it stands                    pass            0 s
erase_load              miss_parities   x      survivor 94                     fail, expected  1 s
erase_load_zeros        miss_parities   0      survivor 94                     fail, expected  1 s
erase_load_ones         miss_parities   1      survivor 94                     fail, expected  0 s
rtl_early_mark          early_mark      x      as it stands                    pass            1 s
rtl_early_mark_ones     early_mark      1      as it stands                    pass            0 s
cut_load                early_mark      x      survivor 109                    fail, expected  2 s
cut_load_ones           early_mark      1      survivor 109                    fail, expected  1 s
rtl_waiting_job         waiting_job     x      as it stands                    pass            0 s
rtl_waiting_job_ones    waiting_job     1      as it stands                    pass            1 s
post_load               waiting_job     x      survivor 102                    fail, expected  1 s
post_load_ones          waiting_job     1      survivor 102                    fail, expected  0 s
======================  ==============  =====  ==============================  ==============  ====

4.1 Survivor 11
---------------

The mutant holds bit 13 of the saturating sum at 0 in the ERASED counter of
track 15, so the counter drops 8,192 when it reaches that value. The
top-level testbench never counts that far. ``erased_counts`` is a test of
the register ring bench (``make ring-bench`` runs it with the others, and
``+test=erased_counts`` runs it alone after the reset values). It clears the
counters and then sends erasures for 46,000 core cycles as the aligner
sends them: at most one word per cycle, whose four lanes carry four
consecutive tracks in the aligner's order, so that no track sees more than
one erasure in four cycles. Every ERASED counter ends between 8,192 and
16,383 and is read through the ring. The counters are also compared with
the bench's model in every cycle. On the mutant the ring read of track 15
fails::

    ERROR at 740312264 ps: read 2f gave 000004b9, expected 000024b9

The existing saturation test of the same bench also fails on the mutant,
but it sends an event on every track in every cycle, which the aligner
cannot do.

4.2 Survivor 94
---------------

The mutant loads ``erase_word`` and ``erase_parity`` of track 0 when an
interval ends without an erasure and never when it ends with one. Neither
register has a reset. The top-level testbench misses one mark of track 0,
at the end of interval 1, and the sign-off check runs from all ones, which
gives that interval's parity and the top erasure word: ``missed_marks``
passes on the mutant from all ones and fails from all zeros, random values
and unknown values (runs by hand, not part of the target).

``miss_parities`` is a test of the new framing cases bench
(``tb/framing_cases_tb.sv``), which drives the block from the detector
inputs with records that the reference model plays, at the reset settings,
and checks every C1 word against the model. Track 0 misses the marks that
end intervals 0 and 3, which have opposite parities, so the stale parity is
wrong for one of them whatever it powered up to. The mutant fails from all
three starts::

    FAIL data set 0 word 839: 0a76c749f6f3686f 0000, expected 0000c749f6f3686f 1000

4.3 Survivor 109
----------------

The mutant loads ``cut_index`` and ``cut_codeword`` of track 9 whenever the
cut gate opens, also on a mark found or missed without a cut. That matters
only while the codeword last cut still waits for the group decoder.
``early_mark`` plays eleven records of two intervals, in which track 9's
first mark after the sync mark comes 6 to 16 bits early (bits deleted just
before it), at zero skew, so that tracks 8 to 11 cut codeword 239 together
and track 9 finds the mark a few cycles later. From 14 bits early the mark is
found while codeword 239 still waits, and the mutant overwrites it::

    FAIL data set 0 word 2: a138130e07066119 0000, expected a138130e459d6119 0000

The records with the mark 6 to 13 bits early pass on the mutant, and those
with 14 to 16 fail. The RTL passes all eleven, from unknown values and from
all ones.

4.4 Survivor 102
----------------

The mutant loads ``post_job``, ``end_erase`` and ``end_final`` of track 2
also when the track finds a sync mark. The dispatcher reads ``post_job``
when it grants the track's waiting job, so the mutant shows only where that
job still waits when the next record's sync mark is found. That needs the
aligner to end a record before the last job has finished, which it does
only when every track has closed five or more intervals ahead of the data
set being sent (section 5).

``waiting_job`` is a test of the framing cases bench, which now drives
``c1_ready`` (high in the other tests). Record A has eight intervals, with
codewords 0 and 1 of interval 7 invalid on every track, so every track
posts a full job at its closing mark. Track 2 has a skew of 100 cycles and
the others 0 to 20, so its job is posted last and waits for the two
engines. ``c1_ready`` is held low from A's first word until every track
has ended interval 5. Record B follows on every track at the same cycle,
and on track 2 its sync mark starts 102 bits (six codewords) after A's
closing mark, so that a backward decode from it runs into A's codewords with
one invalid word only. Only record B is checked against the model. The RTL
run printed::

    FIGURE waiting_job_stall_cycles 10517
    FIGURE waiting_job_words_of_a 960
    FIGURE waiting_job_sync_after_end 45
    FIGURE waiting_job_grant_after_sync 870

A monitor in an edited copy of the bench (not part of the target) printed
the job that the dispatcher grants for track 2, 870 cycles after B's sync
mark. The table below gives it for both runs.

============  ============  ===  ===  =========  ======  ========
RTL           Mark address  L    D    Displaced  Parity  Deadline
============  ============  ===  ===  =========  ======  ========
as it stands  270           0    1    no         1       869
survivor 102  372           209  239  yes        0       869
============  ============  ===  ===  =========  ======  ========

The RTL's job writes in parity 1, which record B's interval 1 writes again
later. The mutant's job starts at B's sync mark, 102 bits later, and
erases in parity 0 what track 2's merge has already written of B's interval
0. Codewords 0 to 111 of track 2 in data set 0 of record B come out erased,
from unknown values and from all ones::

    FAIL data set 0 word 0: c0cb000037f48269 0100, expected c0cb913d37f48269 0000

The test checks that track 2's job is still waiting when the track finds
B's sync mark, and that both records are built as intended. On an edited
copy of the bench with only track 2's interval 7 invalid, both checks fail
(``record A not built as intended`` and ``track 2's job of record A not
waiting at its next sync mark``), and on a copy whose record B on track 5
starts 600 bits later the record B check fails. Neither copy is part of the
target.

With six engines (``RTL_DEFINES=TRA_ENGINE_COUNT=6``, run by hand) the
RTL passes and the mutant fails with 48 lanes wrong.

4.5 What was not run
--------------------

* The framing cases bench is not among the sign-off bench runs, which
  already hold the maximum of twelve, so these kills count for this record
  only.
* ``erased_counts`` drives the ring's event port directly. Its erasure
  pattern is bounded by the aligner's rate, but it is not taken from the
  aligner.
* ``waiting_job`` checks only record B. What record A sends after the stall
  is not checked against the model.

5 Early end of a record
=======================

In ``waiting_job`` the RTL as it stands sends data set 0 of record A and
then ends the record, so data sets 1 to 7 are never sent. The aligner
counts a closed track as present only while it is one to four intervals
ahead of the data set to be sent, and ends the record once every track has
closed and none is present. After a stall of ``c1_ready`` that lets every track close five or
more intervals ahead, the record therefore ends without its later data
sets. The specification requires the record to end only after the data set
of the last interval has been sent (*Abalone-TRA functional
specification*, section 3.5), and describes a long stall only as overrun of
rows. This run does not change the design. It is the only path found on
which survivor 102 changes an output, so the kill rests on it.

6 Six-engine derivative survivors
=================================

The sign-off mutant check of the six-engine derivative (``TRA_ENGINE_COUNT``
6) caught 24 of 30 drawn mutants with the top-level testbench, against a bar
of 26. Survivors of the derivative's draw are answered by runs of ``make
mutant-benches`` that build the RTL and the bench with the run's own defines
(``MUTANT_BENCH_E6`` in the cases file), on top of those of the variant. A
mutant that the check placed in one engine copy is planted by a patch that
gives ``recovery_engine`` an ``INDEX`` parameter, set from the generate index
in ``abalone_tra``, and changes that copy alone. The mutants of the align
writer and the dispatcher are planted in the module, which has one copy.

6.1 Recovery load bench
-----------------------

Two tests were added to ``tb/recovery_load_tb.sv``, which drives the block
from the detector inputs, checks every C1 word against the reference model
and checks every alignment-buffer access of the engines against their
requests. Both post six displaced jobs on tracks 0 to 5 in one cycle at zero
skew, so that engine ``n`` takes the job of track ``n``, and both check that
mapping, so that a mutant of one engine copy meets its job.

``slip_groups`` inserts one bit in interval 1 of each track, at codewords
150, 160, 170, 193, 175 and 192. Past the slip the forward pass misframes,
and below it the backward decode does. The RTL run printed the jobs that the
model expects, given in the table below.

=====  ======  ====  ===  ===  ====  ==========================================
Track  Engine  Slip  D    L    Trip  Purpose
=====  ======  ====  ===  ===  ====  ==========================================
2      2       170   179  149  160   longest read-back of the six
3      3       193   194  164  191   read-backs from group 3 into group 2
4      4       175   183  153  170   erasure up to 200, bit 5 of the top clear
5      5       192   197  167  190   read-backs from group 3 into group 2
=====  ======  ====  ===  ===  ====  ==========================================

``periodic_tail`` fills codewords 150 to 239 of interval 1 on tracks 0 to 5
with two alternating pairs (``A594`` and ``5A1C``) whose 17-bit words
alternate bit by bit, so that the stream there has a period of two bits, and
inserts two bits before the closing mark. The mark is found two bits late,
the job is displaced with ``D`` = 239 and ``L`` = 209, and the backward
decode from the displaced mark reads the tail as the forward pass did. Each
decision from 239 down to the tail then rests on the read-back compare, and
the model accepts 61 to 68 codewords of each track above the erasure of the
trip. Data set 0 is held from its ninth row as in ``full_drop``. Engine 3's
``read_launch`` is forced low for the first 64 cycles of its job, as if its
track-buffer port answered late, so that its first read-backs queue two deep
behind the stalled decoder.

6.2 Results
-----------

The table below lists each survivor of the derivative's draw and what
answers it. Runs named ``e6_*`` are those of the six-engine set.

======  ===================================  ==========================================  ===============================
Number  Place                                Mutant                                      Answer
======  ===================================  ==========================================  ===============================
4       ``align_writer.sv:334``              ``head_read[2]`` stuck at 1                 killed, ``e6_head_read_two``
7       ``recovery_dispatcher.sv:305``       ``even_older`` stuck at 1                   reasoning only (6.3)
11      ``counter_bank.sv:47``               bit 13 of the ``erased`` sum stuck at 0     killed, ``erased_bit13``
22      ``recovery_engine.sv:634``           ``return_next[34]`` stuck at 0, engine 3    killed, ``e6_return_next_bit34``
26      ``recovery_engine.sv:612``           bit 1 of ``back_group - 1`` stuck at 0,     killed, ``e6_back_group_bit1``
                                             engine 5
31      ``recovery_engine.sv:872``           ``erase_top[5]`` stuck at 1, engine 4       killed, ``e6_erase_top_bit5``
91      ``recovery_engine.sv:587``           ``data_outstanding`` decrement by 0,        killed,
                                             engine 2 (control)                          ``e6_data_outstanding_hold``
93      ``track_merge.sv:312``               the line of the base's survivor 92          proved for the base
                                             (control)
94      ``counter_bank.sv:96``               ``misc_clock_enable`` stuck at 1, the       proved for the base
                                             base's survivor 93 (control)
95      ``track_merge.sv:182``               ``pending_erase`` inverted, the base's      killed, ``e6_erase_load``
                                             survivor 94 (control)
105     ``track_framer.sv:407``              ``decided`` stuck at 1, track 2, the        killed, ``e6_post_load``
                                             base's survivor 102 (control)
109     ``recovery_engine.sv:737``           engine 4 (control)                          not answered
======  ===================================  ==========================================  ===============================

The new runs failed on their mutants as follows.

* Survivor 4 delays engine 2's writes behind the read-backs of other
  engines. ``same_cycle`` fails on the latency bound of an idle engine (11
  cycles, *Abalone-TRA functional specification*, section 4.4)::

      FAIL case spread: track 4 (engine 2): first write 16 cycles after the mark

* Survivor 26 takes group 0 for group 2 in engine 5's read-backs, and
  ``slip_groups`` fails with 17 checks failed::

      FAIL data set 1 word 886: 023b672062610000 0001 first 0, expected 023b67206261116d 0000

* Survivor 31 widens engine 4's erasure to codeword 232, and ``slip_groups``
  fails with 32 checks failed::

      FAIL data set 1 word 806: 00000000e8d2635e 1100 first 0, expected ac670000e8d2635e 0100

* Control 91 never counts engine 2's read-backs down, the engine stops
  reading back, and ``slip_groups`` fails with 11 checks failed. It also
  fails ``full_drop`` (run by hand).
* Survivor 22 clears bit 34 (lane 2, bit 2) of the second read-back in
  engine 3's queue. Both tail pairs have that bit set, so the compare fails
  and one codeword of track 3 comes out erased::

      FAIL data set 1 word 923: 5a1c5a1c00005a1c 0010 first 0, expected 5a1c5a1c5a1c5a1c 0000

The units of controls 93 and 94 (``track_merge`` and ``counter_bank``) and
of 11 and 105 (``counter_bank`` and ``track_framer``) do not depend on the
engine count, so their proofs (*Surviving mutant proofs*, sections 3 and 7) and
the register ring bench, which holds no engine, apply at six engines
unchanged. Controls 95 and 105 were also run through the whole block at six
engines. Control 109 lies in the engine's invalid queue (``invalid_queue``
of engine 4), which is not the base's survivor 109 (``cut_now`` of the
framer). Its change was not available in detail, and no case was written.

``make mutant-benches`` at the commit of this record ran 33 runs in 25 s of
wall time and printed::

    mutant-benches: 33 of 33 runs as expected

6.3 Survivor 7
--------------

The mutant takes the even track of every track buffer as the older of its
two jobs. It differs from the RTL only when the odd track's job waits and the
even track's job waits or is posted. A track posts again only after its last
job has ended (the deadline of 1,792 cycles is shorter than an interval), so
neither track of the buffer then has a job running, and both ports are free.
The mutant then gives port A to the odd job where the RTL gives it port B,
or the reverse, and every later grant of the buffer takes the port left
free. Read data are the same on both ports, but reads on port A queue behind
the track writer's words, so only the cycles of the engine's reads change.
In ``waiting_job`` at six engines the grant of track 2's job came 156 cycles
after record B's sync mark instead of 139, with every C1 word correct.

The mutant passed every load and framing test at six engines (runs by hand,
not part of the target), and no requirement of the specification bounds the
timing that it changes for waiting jobs. An equivalence proof from reset
cannot succeed, since the read cycles differ. Survivor 7 rests on this
reasoning, which was not proved.

6.4 What was not run
--------------------

* The kill of survivor 22 needs the force on ``read_launch``. Without it
  (``+no_stall``) the mutant passes ``periodic_tail``, because the engine's
  read-back queue is full at a pop only where the decoder stalls.
* None of these runs count towards the sign-off, which runs only the
  top-level testbench.
* The engine-copy patches add a parameter that the RTL does not have. They
  are argued to plant the check's mutant in that copy alone.

7 Derivative's draw on release 1.4's RTL
========================================

The derivative's record run on release 1.4's RTL caught 25 of 30 mutants of
the whole draw and 16 of 20 in control logic with the locked top-level
testbench, against a bar of 26 of 30. The table below lists the survivors
of the whole draw. Paths are those of the patched copy.

======  ===================================  ==========================================  ===============================
Number  Place                                Mutant                                      Answer
======  ===================================  ==========================================  ===============================
6       ``recovery_dispatcher.sv:728``       ``raise`` stuck at 0 on grant position 5    killed, ``engine_waves``
11      ``counter_bank.sv:51``               bit 13 of the ``erased`` sum stuck at 0     killed, ``erased_counts``
27      ``recovery_dispatcher.sv:305``       ``even_older`` stuck at 1                   reasoning only (6.3)
30      ``recovery_engine.sv:758``           ``erase_top[5]`` stuck at 1, engine 4       killed, ``engine_waves``
31      ``recovery_dispatcher.sv:308``       the sibling term of ``sibling_first``       killed, ``pair_order``
                                             stuck at 0
======  ===================================  ==========================================  ===============================

7.1 Seeds of the locked bench
-----------------------------

The sign-off's mutant build of that run holds every drawn mutant behind a
run-time switch. Its bench binary ran each of the locked bench's twelve
runs at seeds 1 to 6 with each of survivors 6, 11, 27, 30 and 31 switched
on, 360 runs, and the same 72 runs with no mutant. Every run passed, so no
seed of the locked bench's runs reaches these mutants. The runs were made by
hand from the run's own command lines (``mutants/runs/NUMBER.log.cmd`` with
``+seed=N``), and no script of them is kept.

7.2 Derivative cases bench
--------------------------

``tb/derivative_cases_tb.sv`` drives the block at its ports alone, judges
every C1 word against the reference model and reads every counter over the
ring. Its five runs take about 13 s together in the sign-off.

* ``erased_counts``: a 36-interval record at ``W`` 32 and ``H`` 32 in which
  one codeword in 32 is valid, with track 15 disabled, so that every
  ``ERASED`` counter passes 8,192 before it is read (8,368 to 8,640).
* ``engine_waves`` and ``engine_waves_held``: in two intervals every track
  posts a job, most after a one-bit deletion and some after an insertion,
  with bursts that trip each engine so that the erased top falls between
  64 and 95 or 128 and 159. The second run holds the previous data set into
  the jobs. The first word is held to 156 cycles for each round of jobs
  plus 100 (the specification, section 9.1) with ``c1_ready`` high.
* ``pair_order``: four long jobs hold engines 0 to 3 while two short jobs on
  engines 4 and 5 end in the same cycle, and the odd track of a buffer posts
  before the even one, so that both jobs of the buffer are granted in one
  cycle with the odd track's the older. The case runs over all eight track
  buffers. A temporary copy of the bench that read the grants inside the
  block confirmed the situation; it was not kept.
* ``missed_marks``: every track misses two marks three intervals apart, so
  that erasures fall once in each alignment-buffer parity.

Each survivor's mutant, planted by patch in the patched copy, fails its run
(``make fix-mutant-benches``, runs ``e6_derivative_*``), and each run passes
on the RTL (``e6_rtl_derivative_*``). ``e6_derivative_erased_bit13`` failed
with ``ERASED[15]`` reading 448 against 8,640. The whole target gave 37 of
40 runs as expected, the three misses being survivor 102's runs.

The derivative's sign-off configuration names the bench as an extra bench.
A run of ``signoff run signoff/abalone_tra_e6.toml --only
lock,design,bench,mutants`` with it caught 29 of 30 and 17 of 20, with
control 94 also caught by ``missed_marks``:

::

  PASS  bench        16 of 16 items passed, 302 s
  FAIL  mutants      2 of 3 items passed, 1304 s
          fail pending/all: nothing fails under the pending row abalone_tra_e6:mutants:all: remove the row

The pending row was then removed. A first run of that kind caught 28 of 30,
since the pair case then covered one track buffer and the drawn mutant sits
in another's copy of the logic.

7.3 Not met
-----------

A release run counts the locked bench alone, so the derivative's release
figure stays at 25 of 30, which is listed in ``signoff/pending``. Survivor 27
changes only which port each of two jobs of a buffer takes, as release 1.2's
survivor 7 did (6.3). In ``pair_order`` it moved the later job's end by 3
cycles with the same data, and no stated bound is that tight. Controls 92
and 93 are the base's proof cases, and control 104 is the base's survivor
102 in track 2's framer, which stays open on reasoning (*Surviving mutant
proofs*, section 8). ``ERASED`` saturation at 0xFFFF, about 273 intervals
away, was not reached.
