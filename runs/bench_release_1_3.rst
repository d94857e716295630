.. ============================================================================
.. bench_release_1_3.rst
.. Testbench of release 1.3 on both releases' RTL
.. ============================================================================

==============================
Testbench of release 1.3
==============================

1 Bench
=======

Release 1.3 changes the record end. The aligner keeps a backlog of ended
intervals per track, up to 7, and ends a record only after its last data
set and every job. A sync mark that a track finds while the record end
waits starts nothing and is counted in ``SYNC_WAITING`` (``0x45``), and an
interval end that finds the backlog full is counted in ``BACKLOG_FULL``
(``0x46``). Rows of a track that lost an interval end are erased until the
record ends. The testbench of release 1.3 is release 1.2's testbench
(commit 9c633a7) with the cases of this record added. Apart from the
framing case ``waiting_job`` (section 1.3), no check of release 1.2 was
removed or loosened. The unmapped address ``0x45`` of the registers run is
now ``0x47``.

1.1 Overrun rule
----------------

The reference model gives the backlog of a track at any cycle from the
cycles of its interval ends. A row is erased by overrun if, when it is
fetched, the backlog is 3 or more, or the track has lost an interval end,
or the backlog is 2 with the track still open and the interval two ahead,
which writes the same half of the buffer, has cut ``row - 1`` words or
more. The bench does not see the fetch, so it takes the rule at both ends
of the time in which the row can have been fetched. A row is fetched after
the word 64 words before its first has been taken, because the fetch,
output, select and skid stages hold fewer words than that, and before its
first word leaves. The merge may end an interval up to 64
cycles after the mark's last bit, which widens the early end by that much.
A row that the rule erases at both ends must be erased, one that it erases
at neither must be as written, and one in between may be either but must be
whole. Every row erased by overrun is counted, and ``OVERRUNS`` must equal
the count exactly. A judged record is checked word by word this way in every
data set, the last two included.

1.2 Top-level testbench
-----------------------

The table below lists the cases added to the twelve runs, which stay twelve.
Every run now reads ``OVERRUNS``, ``SYNC_WAITING`` and ``BACKLOG_FULL``
with the other counters and compares them exactly with the bench's counts.

============  ==================================  ===============================================
Run           Case                                Checks
============  ==================================  ===============================================
c1_stall      8 intervals, ``c1_ready`` low from  every data set judged by the rule, data sets 2
              row 10 of data set 1 for 9,000      to 5 erased whole, 0, 6 and 7 as written,
              cycles (backlog 5)                  backlog 5 at the release
c1_stall      8 intervals, ``c1_ready`` low from  all 8 data sets arrive, 3 to 5 erased whole,
              data set 2 until 100 cycles after   0, 1, 6 and 7 as written, backlog 6
              the last closing mark
c1_stall      8 intervals, ``c1_ready`` low from  every track loses the end of interval 7, 7 data
              row 10 of data set 0 until 100      sets arrive, 1 to 6 erased whole,
              cycles after the last closing mark  ``BACKLOG_FULL`` 16
full_drop     full drop in the last interval,     ``SYNC_WAITING`` 16 read while the record end
              then a record whose sync marks      waits (``STATUS`` shows the record active), the
              come 300 cycles after the last      lost record sends nothing, the next record is
              closing mark                        taken with exactly its data sets
registers     the counters record, a record lost  ``SYNC_WAITING`` and ``BACKLOG_FULL`` reset
              100 cycles after its last closing   values, refused writes, both read while the
              mark                                record end waits and checked against the counts
missed_marks  the missed mark record and the      exactly the data sets of each record, then
              record after it                     ``DATA_SETS``
missed_marks  6 intervals, tracks 2, 8 and 13     every data set judged by the rule, a track that
              leave after intervals 2, 3 and 4,   left keeps its backlog until its data sets are
              ``c1_ready`` low for 7,000 cycles   sent, exactly 6 data sets
============  ==================================  ===============================================

The record inside the gap is placed against the model. Each of its sync
marks must come at least 64 cycles after its track's closing mark and at
least 64 cycles before the record's last word, or the case fails as not
built as intended. The marks in that span are the ones counted. A lost
record that starts a record shows as words that no record expects and as a
wrong ``RECORDS``.

1.3 Unit and case benches
-------------------------

The register ring bench drives the two new counter inputs in every event
mode (sparse, dense, all ones and each case's own) and compares both
counters with its model in every core cycle. They take their events one
edge ahead of the other counters, so they are compared with the model as it
stands, the others with the model one edge earlier. Addresses ``0x45`` and
``0x46`` read as counters with reset value 0, writes to them and to
``0x47`` are refused, both saturate, and an event in the clear cycle is
discarded while one in the next cycle counts. The per-cycle compare now
fails on unknown counter bits, which it let pass before.

In ``waiting_job`` of the framing cases bench, ``c1_ready`` is held low from
record A's first word until every track has ended interval 5. In release
1.2 the case required that record A end early and that track 2 find record
B's sync mark while its job of A still waited. Release 1.3 no longer allows
either, so that check was replaced. Data sets 1 to 5 must now arrive erased
whole, 6 and 7 as the model gives them, and A must end only after them. A
lost record's sync mark comes on track 2 six codewords after A's closing
mark, while track 2's job of A still waits for an engine. Every track must
count it in ``SYNC_WAITING`` by A's end, and record B, whose sync marks
come 3,000 cycles after the lost record, is checked in full.

2 Release 1.2's RTL
===================

The testbench of release 1.3 was run on release 1.2's ``rtl/`` (commit
9c633a7). Every run fails, because every run reads ``0x45`` and ``0x46``,
which release 1.2 refuses::

    FAIL counter 45 is 00000000 status 03, expected 00000000
    FAIL counter 46 is 00000000 status 03, expected 00000000

The record end cases fail on their own checks as well. In ``c1_stall`` the
first stall sends data set 6 erased where it should be written, and in the
second the record stops after three data sets::

    FAIL data set 6 word 0 (track 0 codeword 0) at cycle 63875: got 0000 erase 1, expected cd2f erase 0
    FAIL data set 2 word 32 (track 8 codeword 8) at cycle 82490: got 51b1 erase 0, expected a03e erase 0 or erased
    FAIL record stopped after 3 of 8 data sets
    FAIL data set 3: 0 overrun rows, every row overwritten

The second stall leaves the bench's queue of data sets behind the RTL, so
the third stall was also run alone, in a copy of the bench without the
first two (not part of the target). Release 1.2 then sends one data set of
seven::

    FAIL data set 0 word 192 (track 0 codeword 48) at cycle 62365: got a9e2 erase 0, expected 8134 erase 0 or erased
    FAIL record stopped after 1 of 7 data sets

``missed_marks`` fails where tracks leave during the stall. Release 1.2
erases the first two rows of a track that is two intervals ahead and has
left or closed, as if its next interval were still being written, and
``OVERRUNS`` ends 30 rows above the bench's count::

    FAIL data set 2 word 2 (track 8 codeword 0) at cycle 31937: got 0000 erase 1, expected 326b erase 0
    FAIL data set 4 word 0 (track 0 codeword 0) at cycle 33890: got 0000 erase 1, expected d8e6 erase 0
    FAIL counter 41 is 000009d8 status 01, expected 000009ba

``full_drop`` and ``registers`` fail on the counter alone
(``SYNC_WAITING 0 while the record end waits, 16 marks``), since release
1.2 also ignores a sync mark until the record has ended. ``waiting_job``
no longer builds against release 1.2, whose counter bank has no
``sync_waiting``. Before that check was added, it failed there on words
of record A that were not erased::

    FAIL word 960 after data set 0: 83be37f4554f8269 0000, expected erased by overrun

3 Release 1.3's RTL
===================

The runs below used release 1.2's ``rtl/`` with the record end patch of
release 1.3 applied, as ``make fix-source`` prepares it. All twelve runs of
``make bench-all`` pass, in 16.5 s of wall time. The c1_stall run checks 35
data sets in 118,286 cycles. The first two stalls erase 4,608 and 3,808
track rows, and the third erases 6,528 after losing 16 interval ends. Each
of them leaves 64 rows of its stalled data set to the fetch time, and the
stall of missed_marks leaves 60. After the full drop, the record's last
word left 2,168 cycles after the last closing mark
(``FIGURE least_gap_full_drop``).

The sign-off command's bench check (``signoff run signoff/abalone_tra.toml
--only bench``) passed all 16 items in Verilator. The table below gives the
processor time of each run against release 1.2's testbench on release
1.2's RTL, as its run logs give it. The machine was shared (load near 10)
during both runs.

============  ===========  ===========
Run           Release 1.2  Release 1.3
============  ===========  ===========
workload      1.71 s       1.59 s
full_drop     1.56 s       2.15 s
max_skew      1.17 s       1.19 s
c1_stall      2.80 s       7.62 s
slips         2.09 s       2.07 s
edges         0.97 s       1.24 s
buffer_pair   1.48 s       1.58 s
core_reset    1.50 s       1.69 s
ring_reset    0.81 s       0.94 s
registers     2.15 s       2.07 s
missed_marks  1.00 s       2.75 s
random        1.47 s       1.52 s
total         18.70 s      26.40 s
============  ===========  ===========

The total stays under the bench check's limit of 40 s. Without the third
stall the total was 22.76 s.

The other own benches pass on release 1.3's RTL: ``make four-state``,
``make recovery-bench``, ``make ring-bench``, ``make reset-bench`` at two
and six engines, ``make full-drop-bench`` and ``make same-cycle-bench`` at
six engines, every test of the framing and engine cases benches, and the
twelve runs at six engines and from random starts 1 and 2. ``make
full-drop-bench`` at two engines fails on both releases alike, with the
last job 1,314 cycles after the latest mark against a budget of eight
rounds (1,248 cycles). That budget holds only for the six-engine
derivative, whose run is the one that ``make signoff`` takes.

4 Mutants
=========

Before the third stall no run lost an interval end, so ``BACKLOG_FULL``
was expected to stay 0 and the backlog's offset was never used. Three
changes of the aligner in a copy of release 1.3's RTL were run through the
twelve runs with the bench before and after that case (not part of the
target). The table below gives the outcome.

=====================================================  ===============  ==============================
Change                                                 Before           After
=====================================================  ===============  ==============================
``backlog_full_count`` held at 0                       12 runs pass     c1_stall fails (counter 46)
lost end not taken off the offset                      12 runs pass     c1_stall fails (data set 0)
``skipped`` left out of the overrun condition          12 runs pass     c1_stall fails (data set 5)
=====================================================  ===============  ==============================

Six changes of the new counters in copies of the ring's RTL (counted one
cycle late, cleared a cycle late, not cleared, not saturated, read through
the other address, ``0x46`` left unmapped) each fail the register ring
bench.

``make mutant-benches`` on release 1.3's RTL gives 28 of 33 runs as
expected. Before the ring bench's new connections it gave 27, since
``rtl_erased_counts`` read the unconnected counters as unknown. The five
runs that remain are those of ``track_framer_cut_load`` and
``track_framer_post_load`` (survivors 109 and 102), whose patches do not
apply without fuzz, because release 1.3 realigns the framer's port list in
``abalone_tra.sv``. With a fuzz of 3 both apply at the intended lines.
Survivor 109 then still fails ``early_mark``, from unknown values and from
all ones.

Survivor 102 passes ``waiting_job`` from unknown values, all zeros and all
ones, also at six engines, and passes the twelve runs. It loads
``post_job``, ``end_erase`` and ``end_final`` of track 2 also when the
track finds a sync mark. In release 1.3 a track searches only after the
record end, and the record end waits for every job and every data set, so
no job of the track waits and its merge erases nothing when a sync mark is
found. The loaded values are written again at the next interval end before
anything reads them. A monitor in a copy of the benches (not part of the
target) saw 794 sync marks found over the twelve runs and the three framing
tests, none with a job of the track waiting or its merge erasing. On
release 1.2's RTL, 12 of the 48 in ``waiting_job`` met a waiting job. The
survivor is therefore taken to change no output in release 1.3. This was
not proved, and the runs of survivor 102 cannot fail on release 1.3's RTL.

5 What was not run
==================

* Rows in the span that the fetch time decides are accepted either way (60
  to 64 rows per stall here), so the exact fetch cycle is not checked.
* The backlog rule compares the next interval's words cut by the framer
  with the row, where the aligner uses the words that the merge has posted.
  The difference is covered only by the span above.
* The lost ends are worked out from the data sets sent by the release, so a
  stall that ends before the last interval end is judged without losses
  after it. Every track of the third stall loses one end at the same
  interval. Tracks that lose different numbers of ends, and an interval end
  in the cycle of a data set end, were not run.
* ``waiting_job`` compares no word of record A's data set 0, and data sets
  1 to 5 only as erased.
* The register ring bench drives the new inputs directly. Their values come
  from the framers and the aligner only in the top-level testbench.
* The testbench of release 1.3 was run neither on a netlist nor through the
  sign-off command's coverage and mutant checks.

6 Stall limit bench of release 1.4
===================================

The stall limit bench (``make stall-limit-bench``) holds ``c1_ready`` low in
data set 1 of a 12-interval record at zero skew, at the limit of 13,348
cycles given in section 7.3 of the *Abalone-TRA functional specification*
and one cycle past it. It builds each record from the model package's
classes, drives the detectors and takes C1 itself, and judges every word of
every data set by the model's overrun rule, as the top-level testbench does
(section 1.1). After each record it reads ``DATA_SETS``, ``OVERRUNS``,
``BACKLOG_FULL`` and ``RECORDS`` through the register ring, checks them
exactly and clears them. The tasks of the top-level testbench are not
called, because that module always runs one of its own tests on its design
and then ends the simulation.

6.1 Stall start
---------------

``c1_ready`` falls in the first cycle in which the chosen word of data set
1 is offered and stays low for exactly the stall length. Start words 0 to
959 were swept on copies of the bench (not part of the target). Only words
0 to 8 give the figures of the specification's table. From word 9 on, the
fetch holds a third row of data set 1 before the stall, ``OVERRUNS`` falls
by 16 for each further row, and 13,349 cycles no longer lose the ends. The
bench starts at word 0.

The table counts the last word at the rising edge that takes it. Counted at
the falling edge before it, five rows of the table at zero skew (all but the
stall to the closing mark) come out one cycle lower (3,711, 2,776, 4,405,
5,517 and 6,510 cycles), with the same data sets, ``OVERRUNS`` and
``BACKLOG_FULL``.

6.2 Results
-----------

The runs were made on the patched copy of the redesigned record end patch
of commit f6db3ea, with the commands below::

    make fix-stall-limit-bench
    make e6-stall-limit-bench

Both passed with the same figures at two and at six engines, in about 2 s
of wall time each with the build. The table below gives them. The last
word is counted from the latest closing mark, and the set end from the
aligner's end of data set 1 to the cycle in which the 16 merges end
interval 8.

==========  =====  ====  ========  ============  =========  =========  ==========
Stall       Start  Sets  OVERRUNS  BACKLOG_FULL  Last word  Set end    Model's
(cycles)    word                                            before     lost ends
                                                            (cycles)
==========  =====  ====  ========  ============  =========  =========  ==========
13,348      0      12    8,608     0             3,712      3          16
13,349      0      11    9,568     16            2,777      -6         16
13,350      600    12    8,016     0             3,712      0          16
13,351      600    11    8,976     16            2,735      -1         16
==========  =====  ====  ========  ============  =========  =========  ==========

The first two rows equal the specification's table. The bench leaves 64 rows
of each stalled data set to the fetch time.

6.3 Findings
------------

At 13,348 cycles data set 1 does not end in the cycle of the interval ends.
The aligner ends it 3 cycles before the merges end interval 8, and at 13,349
cycles 6 cycles after them. The end moves in steps as the stall grows. From
word 0 it comes 6, 6, 6, 5, 5, 3, 3, 3, 3, -6 and -10 cycles before the
interval ends for stalls of 13,340 to 13,350 cycles, and later still up to
13,363, so from that start no stall length ends data set 1 in their cycle.
The cause of the steps was not traced. The two runs of the table therefore
never use the term of ``interval_hold`` that lets a data set end in the same
cycle take the count down. The bench adds two runs from word 600, where
13,350 cycles end data set 1 in that cycle and 13,351 one cycle after it.
They cover the interval end in the cycle of a data set end that section 5
lists as not run. Scans from words 0, 300, 600 and 900 put the longest stall
that ends data set 1 no later than the interval ends at 13,348, 13,349,
13,350 and 13,352 cycles (copies of the bench, not part of the target).

The reference model takes a data set as sent before an interval end only if
its last word was taken at C1 before the cycle of the mark's last bit. The
aligner ends a data set 2 cycles before its last word is taken, and the
merges end an interval 2 cycles after the mark's last bit, with the same
cycle allowed. The model therefore loses every interval end that follows a
data set end by 4 cycles or less, and it loses 16 in each of the four runs.
The specification's table gives none at 13,348 cycles, and at 13,350 from
word 600 the data set end in the same cycle takes the count down. The
bench places the specified loss in the model (each track erased from the end
of interval 8 in the runs that lose it) and only prints the model's count.
The model was not changed. The top-level testbench works out the lost ends
at the release, which comes before interval 8 ends in all four runs, so its
method would expect 12 data sets at 13,349 cycles.

6.4 Seen to fail
----------------

Each change below was made in a copy of the patched RTL or of the bench (not
committed) and run with ``VARIANT=fix``. The table gives the outcome.

=====================================================  ===============================================
Change                                                 Outcome
=====================================================  ===============================================
``!set_taken`` left out of ``interval_hold``           13,348 and 13,349 pass, 13,350 from word 600
                                                       fails (11 data sets, ``BACKLOG_FULL`` 16), and
                                                       the aligner's assertion fires for every track
``ahead == 6`` for the backlog limit                   all four runs fail, 11 data sets and
                                                       ``BACKLOG_FULL`` 16 already at 13,348
``BACKLOG_FULL`` of 15 expected at 13,349              that read alone fails
=====================================================  ===============================================

The lines below come from the first two changes::

    FAIL data set 10 word 0 (track 0 codeword 0) at cycle 87493: got 0000 erase 1, expected 7a00 erase 0
    FAIL stall_13350_word600: BACKLOG_FULL (46) reads 16 status 01, expected 0
    FAIL stall_13348: 11 data sets and 0 words at C1, 12 expected
    FAIL stall_13348: OVERRUNS (41) reads 9568 status 01, expected 8608

6.5 What was not run
--------------------

* Skewed records at the limit (13,189 cycles at 128 cycles of skew), stalls
  with jobs and stalls in other data sets.
* The start word sweep and the length scans ran at two engines only.
* The runs from word 600 have no figures in the specification. Their
  ``OVERRUNS`` is checked against the bench's row count alone.
* The bench was run neither on a netlist nor in the sign-off command.
