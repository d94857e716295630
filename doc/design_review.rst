.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

=========================
Abalone-TRA design review
=========================

1 Method
========

The plan was reviewed against the requirements before design work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. A second reading of the plan
added three cases, and the budgets of the specification added one more.
Each finding below was fixed in the plan or the specification before the
RTL was written. Finding R2 was opened again after the first sign-off, since
its cover then rested on slip data drawn again until the model found no
wrong pair. Its fix was extended by displaced jobs and a lower reset
threshold, both specified, modelled and measured before the RTL changed.
Findings R14 to R22 came from the review of release 1.0. R14 and R15
concern verification alone and are fixed by tests and proofs. R16 to R22
concern closure, the ECO, the reset, decap cells, the kit's extra DRC rules
and the release record, and are fixed in the flow, the ECO stages and the
records. Findings R23 and R24 came from the clock gates of release 1.1,
which changed the RTL again, and were worked through the same way before
the gated RTL was frozen.

Findings R25 to R29 came from the six-engine derivative of release 1.2,
which is built from the same RTL with ``ENGINE_COUNT`` set to 6. The first
synthesis of the complete six-engine RTL gave 160,594 cells flat (163,081
in the run by units, of which the engines take 57,355, the track units
36,630, the dispatcher 18,935, the alignment-buffer writer 16,973 and the
aligner 11,047) against a planned 138,000. The planned size was corrected
to the measured one, and the design was neither padded nor cut to meet it.
The frozen RTL, with the port A reads of R25, synthesizes to 161,589
cells. Rows R30 to R35 take up the six items that release 1.1 left open,
each with what was done.

Findings R36 to R40 came from the plan of release 1.3, which fixes the
record end as a functional ECO on both routed revisions of release 1.2 and
rebuilds the derivative from the patched RTL. Rows R41 to R46 take up the
items that release 1.2 left open, and the ECO's size.

Findings R47 to R50 came from the plan of release 1.4, which redesigns the
record-end patch for the ECO's size with the same function. Rows R51 to
R55 take up the items that release 1.3 left open, rows R56 to R61 the six
defects of the patched RTL, and rows R62 to R64 what release 1.4's own
sign-off runs found.

2 Findings
==========

The table below gives each failing case, its severity, the fix and the test
or run that covers it. A run named ``test=NAME`` is a run of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``c1_ready`` registered at its pin. Ready falls for one cycle while
       words stream, and the output registers have already advanced on the
       previous ready, so a word is lost or repeated.
     - high
     - ``c1_ready`` selects hold or advance of the output registers
       directly, with a two-entry skid buffer behind them.
     - ``test=c1_stall``; the sign-off fault with ``c1_ready`` registered
       fails that run
   * - R2
     - A bit slip at codeword 100, loss declared at 107, loss point 90.
       Framed back from the next mark, the engine is a bit off below the
       slip and replaces correct forward words with wrong pairs that carry
       clear flags. A one-bit slip leaves about two thirds of the misframed
       words valid, so the window can also trip more than ``W + G`` after
       the slip: with the trip at 135 the loss point is 105, and codewords
       100 to 104 leave as wrong pairs with clear flags.
     - high
     - The job carries ``L`` and ``D``. From ``L`` to ``D`` a codeword is
       kept only where both results are valid and equal. The engine runs its
       own invalid window and erases down to ``L`` when it trips. A mark
       found off its predicted position proves a slip, so such a displaced
       job compares on below ``L`` until its window trips (specification,
       section 4.2). Slips are then exact. Bursts keep a residual that the
       reset threshold ``H`` of 2 was chosen to reduce.
     - ``test=slips`` at the reset settings (``W`` 16, ``H`` 2, ``G`` 15),
       on data drawn once, with a constructed slip at codeword 100 whose
       window trips at 136, and no wrong pair with a clear flag in the
       model or at C1. The sign-off fault without displaced jobs fails that
       run. *Slip and burst residuals of the recovery rules*: no wrong
       clear pair in 1,000,000 slips; 11.6% of bursts and 7.3% of bursts
       followed by a slip leave one, almost all inside the burst.
   * - R3
     - Both tracks of one track buffer lose sync together. With one read
       port, the second waits about 140 cycles with engines idle, and a
       16-track drop needs four rounds.
     - high
     - Both macro ports read, so a track buffer takes two jobs.
     - recovery-path unit bench, ``test=buffer_pair``, ``test=full_drop``
   * - R4
     - The units above the alignment-buffer column reach it only through
       its east and west channels, about 1,300 wires for under 700 tracks,
       and the macro row needs more than the die width. With a track-buffer
       pair at each corner of the open centre, as first planned, the east
       column is too low for a second pair: beside the south-east pair and
       both alignment-buffer pairs it leaves 310.5 um of the 1965.6 um core,
       and a pair needs 589.5 um.
     - high
     - Alignment buffers stacked east-middle with channels opening both
       ways. Three track-buffer pairs stand in a column west of the open
       centre, the north-east pair moved to its middle, and one pair on the
       south edge east of the centre.
     - floorplan check (``make check``, in CI): ``macro_places`` fails
       unless three pairs share the west column and one stands on the
       south edge east of the middle; congestion estimate at placement
   * - R5
     - The latency table ended at a merge that recovered data never enters,
       and the first write needing SRAM data lands after cycle 12.
     - high
     - The first write is a masked partial word from the history, at cycle
       8 of 11.
     - recovery-path unit bench (9 to 10 cycles); the sign-off fault with
       one more stage on the track buffers' read data fails
       ``test=full_drop``
   * - R6
     - A slip in the last codewords never fills the invalid window, and a
       loss in the first codewords gives a negative loss point.
     - medium
     - A displaced or missed mark declares a loss in the interval before
       it, and every loss point is clamped at zero.
     - ``test=edges``
   * - R7
     - Settings copied between domains disagree after a reset of one
       domain alone.
     - medium
     - Each setting is held once, in the core domain, and ring accesses are
       answered busy during a core reset.
     - ``test=core_reset``, ``test=ring_reset``
   * - R8
     - Read data reaches the capture register 0.53 ns before the edge with
       OCV, less than the skew budget, and the macro inputs need about
       0.9 ns of hold.
     - medium
     - Each macro's clock pin and capture registers hang on one clock
       branch, and hold cells are budgeted in the channels.
     - ``make clock-check`` (local skew and capture trace at each macro,
       three corners) and the sign-off command's setup and hold on the
       routed layout, both recorded in *Sign-off: first whole runs*
   * - R9
     - The unit table summed wrongly and the job queue held the history.
     - medium
     - Corrected table, jobs of about 40 bits, engine count set from the
       first synthesis.
     - synthesis cell count in the run records
   * - R10
     - A missed resync mark on one track. No job is ever posted, the
       aligner waits for the track, and the other tracks overwrite the data
       set, so one mark costs all 16 tracks a data set.
     - high
     - A mark window of 16 bits either side of the predicted position. A
       missed mark erases ``L`` to 239 of that track, the track continues on
       the predicted framing, and two misses in a row take it out of the
       record.
     - ``test=missed_marks``; the sign-off fault in which a missed mark
       erases nothing fails that run
   * - R11
     - At zero skew all 16 tracks complete data word 59 and flag word 63
       together, and 32 words on one shared write bus drain long after the
       engine's first write, which must either wait past the latency limit
       or be covered by late erasure flags.
     - high
     - Each alignment buffer has its own forward write queue, so the words
       drain in about 8 cycles, before the engine's first write.
     - recovery-path unit bench (track 15 at zero skew), ``test=full_drop``
   * - R12
     - The last interval of a record has no mark after it, so clean data is
       declared lost and a real loss cannot be recovered.
     - high
     - A closing mark ends every record and serves recovery like a resync
       mark.
     - ``test=missed_marks``, ``test=workload``
   * - R13
     - A job abandoned 2,048 cycles after its mark lets its data set start
       up to 4,224 cycles after the earliest track began the interval, after
       that track has begun overwriting the data set's first words.
     - medium
     - Jobs are abandoned at 1,792 cycles, which bounds the data set's
       start at 3,976 cycles (specification, section 9.2).
     - ``test=c1_stall`` holds ``c1_ready`` low past every deadline of the
       next interval's jobs and checks the counters and the data sets that
       follow. No job is abandoned there, since the engines never wait on
       ``c1_ready`` (specification, section 4.3). The abandon path is
       reached by the engine cases bench (R15).
   * - R14
     - Two mutants survive the sign-off mutant check. Track 15's merge kept
       active after the record's final interval (mutant 92) changes no
       output of any run, and no proof of it finished. The engine's
       ``stash_low`` never loaded (mutant 110) fails the slips run only
       from a random power-up value of 3.
     - medium
     - Mutant 92 is proved equal from reset in two parts: the merge and its
       mutant agree under two guarantees about the decoded codewords around
       a join and after a final interval, and PDR proves both guarantees of
       the framers and the decoder. A bench of its own runs the held lanes
       at ``D`` = 137 from a clean reset, where the mutant's register stays
       unknown.
     - ``make mutant-proofs`` (3 of 3 proved) and ``make mutant-benches``:
       the ``stash_boundary`` run passes on the RTL and fails on the mutant
       from reset and from a power-up value of 3
       (*Surviving mutant proofs*, *Mutant bench runs*)
   * - R15
     - No run reaches the job deadline of the specification, section 4.3,
       because the engines never wait on ``c1_ready``, so the abandon
       outcome and its counter are unchecked.
     - medium
     - A bench forces engine 0's read launch low for one job, as a track
       buffer that never answers, and checks the abandon at 1,792 cycles,
       the lanes of section 5 and the counters.
     - ``make mutant-benches``: the ``deadline`` run passes on the RTL and
       fails on a copy whose abandoned job erases nothing
       (*Mutant bench runs*)
   * - R16
     - The worst setup path of release 1.0 (+0.182 ns, func, slow corner)
       runs from the crossbar's read select through five ``sg13g2_buf_1``
       in series, an ``sg13g2_a22oi_1``, an ``sg13g2_nand2b_1`` driving
       149 fF at 1.41 ns of slew and an ``sg13g2_nor2_1``. The flow times
       at the nominal wire capacitance, the sign-off's slow corner reads
       12% more, and repair never looks at a weak cell whose path meets in
       the flow. The gated layout read +0.055 ns on the same pattern.
     - medium
     - Every repair works to a data slew of 0.8 ns, so long nets get sized
       drivers and buffers. A select register copied per byte was tried
       and taken out, since it overflowed global route beside the crossbar.
     - Sign-off ``slack`` on the released base: worst func setup +0.249 ns
       on the dispatcher's grant logic, 30 stages with no slew over 0.46
       ns; the crossbar path +0.929 ns on the layout of commit e0b4208
       (*Repair: weak cells on long nets*)
   * - R17
     - The ECO lost 21 ps on that path without touching its cells, and 27
       nets that it did not touch were rewired by its detailed route, 6 of
       them long wires away from any new cell.
     - low
     - The loss is coupling to the ECO's own new wires (traced in the
       sign-off SPEFs). The ECO route now holds every untouched net as
       fixed wiring and frees only touched nets, nets at a new cell's pins
       and nets with a non-default rule. The ECO gate compares the wiring
       of every other net with the base's.
     - ``make eco-gate``: 0 untouched nets rewired on this release's ECO;
       the check fails on release 1.0's ECO (6 nets)
       (*ECO: slack on the worst path and untouched wiring*)
   * - R18
     - The synchronized core reset reaches the framers through about 30
       buffers in series (5.3 ns of the 8 ns period), built by repair along
       the net's Steiner tree, which holds the next speed grade.
     - low
     - Each reset net is buffered as a balanced tree of equal depth before
       the placement stage's repair. Repair still puts repeaters on the
       nets between its levels, so the worst recovery slack of the gated
       base is +1.24 ns, at the detector input registers, against +1.6 ns
       in release 1.0. Holding those nets gave +3.79 ns but moved the
       clock tree over its local skew target, and was taken out. Open.
     - *Placement: core reset tree*; sign-off ``slack`` (recovery)
   * - R19
     - The flow leaves decap cells out on a claim, with no run behind it,
       that they break a Metal1 spacing rule.
     - low
     - Decap cells are placed with the fill before detailed routing, which
       then routes around them.
     - Router check and sign-off ``routing`` and ``drc`` pass with 24,087
       decap cells (*Routing: decap cells placed*)
   * - R20
     - The kit's extra DRC rules never ran on a hand-off GDS.
     - medium
     - The kit's deck ran on release 1.0's GDS of both revisions: its main
       tables found 16 ``metal1_pin_Offgrid`` markers on a pin box of the
       kit's own 1P SRAM layout, 1 nm off the grid. The GDS merge now
       moves such a box to the nearest grid line, on its drawn metal, and
       a comparison with the kit's GDS after each merge passes that move
       alone. Density stays the chip's, since the block draws no fill.
     - ``make drc-extra`` on release 1.1's final GDS of each revision,
       outside CI: the main deck's 590 rules find no marker on either. Its
       extra deck had not finished when the release was closed, so it has
       no result. Open (*Kit DRC rules beyond the main deck*)
   * - R21
     - The release record gives slacks only, so a reader cannot tell what
       limits each revision.
     - low
     - The record carries the worst setup path of each mode at the slow
       corner and the worst hold path at the fast corner of both
       revisions, cut from the sign-off's reports, each with what limits
       it.
     - ``flow/path_excerpts.py`` on the release runs
       (*Sign-off of the base, the ECO revision and the derivative*)
   * - R22
     - Five new mutants survive the sign-off mutant check of the gated
       RTL: an inner load condition that a gate's enable already covers
       (framer cut and job registers, merge erase word), a gate enable
       held open, and a counter bit beyond the bench's counts.
     - medium
     - Three are killed by new bench runs from every start, the gate held
       open is proved equal from reset on the two netlists with the real
       gate cells read as enables, and one (the framer's job registers
       loaded on a sync mark) survives with written reasoning only.
     - ``make mutant-benches`` (17 of 17 as expected) and ``make
       mutant-proofs`` (4 of 4 proved) (*Mutant bench runs*,
       *Surviving mutant proofs*)
   * - R23
     - A gated group whose registers have an asynchronous reset keeps its
       power-up value when the reset starts low and the gate stays closed,
       since no clock edge reaches it. Nine of the twelve bench runs failed
       so in the sign-off's simulator on the first gated RTL, while the
       project's simulator passed them.
     - high
     - Every gate whose group has an asynchronous reset is also open while
       that reset is asserted, as the recovery engines' gates were.
     - Sign-off ``bench`` and ``gatesim`` (all runs pass);
       ``make release-equiv`` proves the gated netlist equal to release
       1.0's with each gate read as an enable
   * - R24
     - A macro clock pin hangs on the leaf net of its read capture
       registers. Were those registers gated, the memory would be clocked
       only while their gate is open, which no RTL simulation shows.
     - high
     - The read capture registers load in every cycle and stay on the free
       clock, and the clock check traces every read data pin to a capture
       register through buffers alone.
     - ``make clock-check`` (``capture_trace``, local skew 0.097 ns at the
       slow corner); the workload run on the final netlist passes
       (``make activity-power``)
   * - R25
     - The full drop of all 16 tracks with every mark displaced, at six
       engines. Six engines on displaced jobs and the forward writes ask
       the four single-port alignment buffers for about 3.3 accesses a
       cycle against 4, and with the base's fixed engine order the high
       engines starve. The last job ended 497 cycles after the latest mark,
       against 468 for three rounds (specification, section 9.1).
     - high
     - With more than two engines the engines take turns on each buffer
       and on the return bus, each holds three requests, and an engine's
       next write may pass its waiting oldest request on another buffer,
       which gave 477 cycles. A port A read then goes straight to its track
       buffer when the port's queue is empty and no writer word waits,
       which gave 468. The engines' write rule (data words above ``D``,
       flag words and the first word) was already in the RTL of release
       1.1 and is unchanged. The specification, sections 1 and 9.1, gives
       the order and the access budget.
     - ``make e6-full-drop-bench``: with ``c1_ready`` high the last job
       ends 468 cycles after the latest mark (limit 468) and the first word comes
       at 486 (budget 568), at 2.85 accesses a cycle on average and a peak
       of 4 of 4. Its held run, with the aligner streaming, ends the last
       job at 756 (job deadline 1,792) at 3.59 accesses a cycle.
   * - R26
     - Six jobs posted in one cycle onto six idle engines. One grant a
       cycle starts them one after another, and their first writes came
       9 to 15 cycles after the mark, against the limit of 11
       (specification, section 4.4).
     - high
     - With more than two engines the dispatcher grants a job to every
       free engine in one cycle, the oldest job to the lowest free engine,
       from registered queue places, and each engine has its own job
       fields. The base keeps its single grant.
     - ``make e6-same-cycle-bench``: worst 10, 11 and 10 cycles for tracks
       0 to 5, tracks 0, 2, 4, 6, 8 and 10, and tracks 1, 4, 7, 10, 14 and
       15. ``make recovery-bench`` on the base: 9 and 10 cycles.
   * - R27
     - Building the derivative from the base's RTL could change the base,
       whose layouts and sign-off are those of release 1.1.
     - high
     - Logic that only more than two engines need is generated for
       ``ENGINE_COUNT`` above 2 alone, and the base takes the default of 2.
     - ``make release-equiv`` proves the base's synthesized netlist equal
       to release 1.1's (commit 1aec93a). The netlist differs from it only
       in the names of the alignment writer's two held-request gates and
       flags, which gained the generate block ``gen_held_pair``, and with
       that prefix taken out it is byte-identical. The base, its ECO revision and the derivative
       are signed off in one ``make signoff``, which fails unless all three
       pass.
   * - R28
     - On the derivative's larger die the read data of the track buffers
       travel to six engines, and the path from a macro's read data to an
       engine may need one more register stage to meet the period. Such a
       stage adds a cycle to every engine read, and the sign-off fault of
       R5 plants exactly that stage, in the derivative's configuration as
       well.
     - medium
     - The RTL has no such stage. A register stage on the read data is
       allowed if the derivative's placed timing asks for it, and the
       derivative's placed and signed-off timing decides. It did not ask:
       the flow's placed slack was positive, and no stage was added.
     - Sign-off ``slack`` of the derivative: the worst func setup path at
       the slow corner is the read data from a capture register of track
       buffer 1 to engine 3, +0.085 ns, set by its wires ("Sign-off of the
       base, the ECO revision and the derivative", section 7.2).
   * - R29
     - On the larger die the synchronized core reset reaches the registers
       over longer nets than in the base (R18). A register stage in the
       reset release would move the cycles at which the logic leaves reset
       and takes its inputs (specification, section 8).
     - medium
     - No register stage in the reset release. The buffered reset tree of
       R18 is sized for the derivative's die.
     - ``make reset-bench`` and ``make e6-reset-bench`` reset each domain
       alone in mid-traffic, with an access in the first cycle after the
       reset that the specification allows. This bench found the
       interface stating the ring's busy window after a core reset as four
       ring cycles, where the design gives 208 ns, and the interface was
       corrected (the interface, section 3.2). Sign-off recovery and
       removal at the slow and fast corners: the derivative's worst
       recovery in func at the slow corner is +1.95 ns, from the core
       reset's second synchronizer stage to the aligner.
   * - R30
     - Open in release 1.1 (R20): the kit's extra DRC deck
       (``sg13g2_maximal``) had no result on any GDS.
     - medium
     - The extra deck was run alone, in one session with threads, on
       release 1.1's base GDS. It finished in 9,526 s on 272 rules with 4
       markers of rule M2.c1 (Via1 endcap enclosure by Metal2), all inside
       the kit's two-port SRAM cell ``RM_IHPSG13_2P_ROWDEC7``, which the
       block copies unchanged; they are left as drawn.
     - *Kit DRC rules beyond the main deck*, section 6. Not run on release
       1.2's GDS.
   * - R31
     - Open in release 1.1 (R22): mutant 102, the framer's job registers of
       track 2 loaded also on a sync mark, survived with written reasoning
       only.
     - medium
     - The framing cases bench (``tb/framing_cases_tb.sv``) kills it with
       its ``waiting_job`` test, which holds ``c1_ready`` low so long that
       track 2's job still waits when the next record's sync mark is found.
       The run also showed that the aligner ends a record early after a
       ``c1_ready`` stall of more than about four intervals, so that the
       record's later data sets are never sent. This departs from the
       specification, section 3.5, and is listed open.
     - ``make mutant-benches``: ``post_load`` and ``post_load_ones`` fail
       on the mutant as expected and the RTL passes (*Mutant bench runs*,
       sections 4.4 and 5). The early end of a record: open.
   * - R32
     - Open in release 1.1: the project's power script read the
       flip-flops' internal power 11.7 mW below the sign-off's on the
       workload (17.90 against 29.66 mW).
     - low
     - Traced to the two timers, which read the scan flip-flop's Liberty
       ``internal_power`` groups differently. The sign-off's timer adds the
       group without a ``when`` condition in full beside the conditional
       groups, and the router counts it only for the states that the
       conditions leave out. The script is unchanged.
     - *Power: own script against the sign-off*: one flip-flop worked by
       hand from the Liberty tables gives both timers' figures (2.997 uW
       in the router, 5.529 against 5.530 uW in the sign-off).
   * - R33
     - Open in release 1.1: the strict antenna deck did not run on its
       final GDS.
     - low
     - ``make antenna-strict`` on the final GDS of the base and of the
       derivative of release 1.2.
     - No marker on either, in 1,823 s and 3,624 s (*Antennas at the
       macros: strict deck*, section 4). The ECO's GDS was not run.
   * - R34
     - Open in release 1.1: the physical design's ECO section gave release
       1.0's figures, and the pin section stated a least pin gap of
       2.52 um that the layout does not keep.
     - low
     - The ECO section gives release 1.1's figures from the recorded
       sign-off runs and the ECO's reports, and the pin section gives the
       pitch against the kit's Metal2 and Metal3 width and space rules,
       with the least gap of 2.40 um on the south edge.
     - The physical design, sections 4 and 9; ``make pin-order`` prints the
       least gap on each edge of both revisions.
   * - R35
     - Open in release 1.1: the GDS merge changed a pin box of the kit's
       1P SRAM, with no note for the chip and no check that nothing else
       in the kit's cells changed.
     - low
     - The integration notes, section 6, give the box, its move of 1 nm at
       each x edge onto the grid and what stays unchanged. After each
       merge the gds targets compare every kit cell with the kit's GDS
       (``flow/gds_kit_cells.py``) and pass only that move.
     - ``make gds`` and ``make eco-gds``. The comparison was seen to fail
       on a widened Metal2 box and on release 1.1's shrunk pin box (*Own
       checks seen failing*).
   * - R36
     - The ``missed_marks`` run: a three-interval record in which tracks 4
       and 9 miss two marks and leave after interval 1. A per-track count
       taken down at every data set end wraps from 0 to its top on those
       tracks, so they read as present and finished, the record never
       ends, and the next record is lost.
     - high
     - The backlog of a track goes down at a data set end only for the
       tracks present in that data set, so it never goes below zero.
     - ``test=missed_marks`` on the patched copy checks each record's data
       set count and the record after it; in the same run tracks 2, 8 and
       13 leave after intervals 2, 3 and 4 during a 7,000-cycle stall
       (*Top-level bench of release 1.3*).
   * - R37
     - With the fix written into ``rtl/``, make rebuilds the base from the
       new RTL, so release 1.2's routed database, where both ECOs start,
       can no longer be rebuilt.
     - high
     - ``rtl/`` and ``tb/`` stay as released. The change is a patch in
       ``eco/`` that make applies to a copy in ``build/fix-src``. Each
       patched revision has its own sign-off configuration with the same
       limits, the patched copy's design and netlist, and a [frozen] table
       against its release 1.2 database. The derivative is built from the
       copy.
     - ``make release-databases`` rebuilds both release 1.2 databases and
       checks their DEF hashes (``eco/release_1_2.sha256``). The release
       runs of the three layouts from one clean ``make signoff`` are still
       to be made.
   * - R38
     - The framing bench's ``waiting_job`` case: with the fix, record B's
       sync mark 51 cycles after A's closing mark is found while A's end
       waits for its jobs, so B is lost whole with no counter moving, the
       case fails and the only kill of mutant 102 goes.
     - high
     - The specification states the least gap between records (section
       3.6), and the framers count the sync marks that they find while
       the record end waits in ``SYNC_WAITING`` (0x45). The case is
       rebuilt with B after the gap.
     - ``test=full_drop`` reads ``SYNC_WAITING`` as 16 while the record end
       waits and takes the record after the gap (2,168 cycles); the
       rebuilt ``waiting_job`` passes on the patched RTL and fails on
       release 1.2's. Mutant 102 survives the rebuilt case, listed in
       signoff/pending (``fix_mutant_benches``).
   * - R39
     - An 8-interval record with ``c1_ready`` low from data set 2 until
       every track has found its closing mark: the rule on the posted words
       erases rows 0 and 1 of every track in data set 6 that nothing
       overwrote.
     - medium
     - At a backlog of 2 the posted-word test applies only while the track
       is not closed, so data sets ``N - 2`` and ``N - 1`` are sent as
       written.
     - ``test=c1_stall`` judges every data set word by word, sets 6 and 7
       included, and checks ``OVERRUNS`` exactly (3,808 rows); on release
       1.2's RTL it fails with the record stopped after 3 of 8 data sets.
   * - R40
     - The backlog needs new flip-flops on the ungated clock, and the
       tree's leaves are at most one sink below the fanout limit of 8.
     - medium
     - The patch stage reads the start's extracted wires. A new register
       joins the nearest leaf below the limit within 40 um whose registers
       arrive within 0.1 ns of those around it; the others are grouped
       within 40 um under new leaf buffers at their group's centre, each on
       the parent whose leaves arrive nearest the target, or on a copy of a
       full parent's driver. The clock is chosen after legalization, where
       the registers landed. The base's patch has 122 new registers, 26 of
       them on existing leaves, 35 new leaf buffers and 2 parent copies.
     - ``make fix-clock-check`` and ``make eco-fix-clock-check`` at three
       corners pass on the layouts of commit ec742ca: skew 0.426 and
       0.423 ns at the slow corner, macro local skew at most 0.186 and
       0.195 ns. Two earlier choices of parent, the nearest
       leaf's parent with the buffer at the group's centre and then beside
       its sibling, gave 1.25 and 1.47 ns (*Functional ECO stages, first
       trials*, sections 5 and 6).
   * - R41
     - Open in release 1.2: the derivative's sign-off mutant check caught
       24 of 30 against 26.
     - medium
     - Six-engine traffic in the top-level bench that meets engines 3 to 5,
       the alignment writer's turns and the wide grant's port order.
     - ``signoff run signoff/abalone_tra_e6.toml --only
       lock,design,bench,mutants`` on the patched copy with this traffic
       (``eco/six_engine_tb.patch``): 26 of 30 caught in all modules and 16
       of 20 in control logic, with the bench at 34.8 s of its 40 s on a
       loaded machine. The kill of survivor 31 depends on cycle-level
       contention in engine 4's queue, so the bar is met without margin.
       The record run of the derivative rebuilt at commit ec742ca caught
       26 of 30 (survivors 4, 7, 11 and 22) and 16 of 20 in control logic,
       with SIGNOFF PASS. Its release run passed 30 checks and caught
       none of the 4 planted faults, which did not reach the patched copy
       that the derivative reads; with the configuration corrected, the
       release run at commit 60542f1 gave SIGNOFF PASS, 31 passed, faults
       4 of 4.
   * - R42
     - Open in release 1.2: the kit's extra DRC deck has no result on any
       release 1.2 or later GDS.
     - medium
     - The extra deck is run alone on one core on the final GDS of
       ``abalone_tra-fix`` and of the derivative.
     - Closed: run and recorded. The extra deck ran alone
       (``checks/drc_extra.py --deck extra``, four threads asked, about
       one used) on the final GDS of ``abalone_tra-fix`` (sha256
       ``8407599b``, 9,221 s, 5.4 GB) and of the derivative (``eb6549ba``,
       13,473 s, 7.7 GB), the layouts of commit ec742ca: 272 rules and 4
       markers each, all of rule M2.c1 in the kit's two-port SRAM cell
       ``RM_IHPSG13_2P_ROWDEC7``, the markers of release 1.1, none in the
       block's own drawing (*Kit DRC rules beyond the main deck*, section
       8). They stay as the kit draws them. An earlier attempt in release
       1.3 on a previous derivative GDS had been stopped after 3 h 56 min
       for memory, with no result. The timing ECO's GDS of release 1.3 was
       not run.
   * - R43
     - Open in release 1.2: the strict antenna deck was never run on the
       timing ECO's GDS.
     - low
     - ``checks/antenna_strict.py`` on the three final GDS of release 1.3.
     - The derivative's GDS (sha256 ``eb6549ba``): 0 markers, none above
       1.1 times its limit, 4,969 s. ``abalone_tra-fix`` (GDS
       ``8407599b``): 0 markers, 2,318 s; ``abalone_tra-eco-fix`` (GDS
       ``c1be18bf``): 0 markers, 2,165 s; each run with four threads from
       the working checkout of commit ec742ca's layouts.
   * - R44
     - Open in release 1.2: the derivative's worst ``func`` setup path
       (+0.085 ns, track buffer 1 to engine 3) left little margin for a
       rebuild.
     - low
     - The derivative was rebuilt from the patched copy at its frozen
       outline and floorplan.
     - The rebuild's own final report gives +0.287 ns at the slow corner,
       now on the read port of track buffer 4 into its capture register:
       the SRAM's clock-to-output of 6.94 ns at the slow corner with the
       capture clock 0.30 ns ahead of the macro's. The sign-off's record
       run of the rebuild reads +0.213 ns in ``func`` at the slow corner,
       on the A read port of track buffer 2 into ``a_capture[31]``: the
       same kind of path, limited by the SRAM's clock-to-output and the
       capture clock's lead, not by wire. Hold is +0.058 ns at the fast
       corner. The derivative rebuilt at commit ec742ca, from the patch
       that the base's revisions carry (GDS ``eb6549ba``), reads +0.132 ns
       in its record run, on the alignment writer's held queue into
       ``ram_mask_high[1]``, with +0.145 ns from framer 3 into the
       dispatcher's grant history and +0.149 ns on alignment buffer 2's
       read; hold +0.086 ns at the fast corner, into track buffer 3's
       address. The run passed every check (SIGNOFF PASS, 29 passed).
   * - R45
     - Open in release 1.2: the README says that releases 1.0 and 1.1 stay
       buildable, but their lock check compares them with today's locked
       limits.
     - low
     - The README says what a checkout of each earlier release gives.
     - ``signoff lock`` on checkouts of e9c9b73, 1aec93a and 39659c4 beside
       today's lock: each fails on the derivative's limits file (missing
       in 1.0 and 1.1, changed since 1.2), so ``make signoff`` there ends
       in SIGNOFF FAIL with every other check not run.
   * - R46
     - The ECO's size: at most 1,500 cells added, removed, resized or
       moved in each revision.
     - medium
     - Cones are found by function against the routed netlist, with a
       solver for equal-valued cones of unequal support; new cells take
       free sites and removed decaps' sites, and old logic cells move aside
       where these do not suffice.
     - Missed: the base's patch changes 3,207 cells (1,706 added, 471
       removed, 1,030 old cells moved aside so that new registers stand
       beside their framers) and the timing ECO's 3,212, listed in
       signoff/pending with the earlier attempts (*Functional ECO stages,
       first trials*, sections 5 to 7). The record runs of both revisions
       end SIGNOFF OPEN on this goal alone, and their release runs in one
       clean ``make signoff`` fail on it alone (*Sign-off of the base, the
       ECO revision and the derivative*, section 9.2). The cones' own new
       cells (1,236 logic cells and 122 registers, 812 of them the
       aligner's per-track backlog) and the 471 old cells they replace
       already exceed the figure (*Functional ECO stages, first trials*,
       section 8).
   * - R47
     - The timing ECO's start database holds no decap cells, and in release
       1.3 a placement with every old cell held put the framers' new
       registers 600 um from their framers; release 1.3 then moved 0.61
       old cells for each added cell, so a count that holds old cells in
       place cannot be assumed.
     - high
     - The count is measured first on each revision: the cone shares and a
       placement trial with every old cell held. Every new cell of the
       redesigned patch found a site; the far ones are mostly the
       serializer's and counters' registers, whose paths are short in
       logic, so no old cell moves and their paths are timed.
     - Placement trial of both revisions (*Functional ECO stages, first
       trials*, section 9): 190 and 189 new cells more than 50 um from
       their aims, largest 295.8 um. Final layouts with 0 old cells moved,
       1,398 and 1,389 cells changed (``make fix-gate eco-fix-gate``).
   * - R48
     - The plan's budget did not add up against release 1.3's groups: the
       counters and sums are 485 cells, presence, finish and overrun 196,
       removed cells 471 without resubstitution, repair about 280.
     - medium
     - The counters take per-track events one track a cycle, so the
       counter bank adds at most one a cycle and no five-bit sum is built;
       the cone search gains resubstitution, which keeps old cones where a
       rewired net or one gate gives the new function.
     - Cone shares of three designs on both revisions, before any
       placement: 1,575, 1,122 and 1,096 cells of cones and removed cells
       on the base (*Functional ECO stages, first trials*, section 9).
   * - R49
     - The stall limit of section 7.3: 13,348 cycles of ``c1_ready`` low in
       data set 1 of a 12-interval record are held and 13,349 lose 16
       interval ends. A hold on "difference is 7" alone would lose an
       interval end that meets a data set end in the same cycle.
     - medium
     - An interval end is lost only when the registered difference is 7
       and no data set end in the same cycle takes the track down; the
       hold, the loss flag and the ``BACKLOG_FULL`` event come from that
       one term. An assertion in the aligner checks at every interval end
       that the registered term equals the exact one.
     - ``make fix-stall-limit-bench`` and ``e6-stall-limit-bench``: 12 data
       sets with ``BACKLOG_FULL`` 0 at 13,348 and 11 with 16 at 13,349, every
       word judged (*Release 1.3 bench runs*, section 6). At these stall
       lengths the data set end does not meet the interval ends in one
       cycle; two more runs that start the stall at word 600 (13,350 and
       13,351 cycles) place it in that cycle and one cycle later, and the
       first of them fails when the same-cycle term is left out.
   * - R50
     - A hold computed in the aligner from the merges' counts and fed back
       to the merges crosses the die twice in one cycle.
     - medium
     - The aligner registers per track that the difference is 7; the
       merges' increment is gated by that register and the data set end,
       so every path into the merges starts at aligner registers.
     - Record runs of both patched revisions pass setup (+0.170 and
       +0.114 ns); the worst path into the merges, from ``select_q[1]`` to
       ``gen_track[8].u_merge.interval_count[2]``, reads +0.273 ns on the
       sign-off's parasitics without its derate (*Sign-off of the base, the
       ECO revision and the derivative*, section 10.2). The derivative's
       slack run passes (+0.122 ns).
   * - R51
     - Open in release 1.3: survivor 102 of the mutant benches passes the
       rebuilt ``waiting_job`` case on the patched RTL.
     - medium
     - A kill by a stronger case in a bench that is not locked, or a proof
       that the mutant is equivalent on the patched RTL.
     - Open: the framer part of the proof is proved and the whole-block
       guard is undecided at 3,000 s with two and six engines on release
       1.4's RTL (*Surviving mutant proofs*, section 8.3); the three bench
       runs stay listed in signoff/pending.
   * - R52
     - Open in release 1.3: the timing ECO's patched configuration planted
       no fault, so its release run judged none.
     - medium
     - The configuration plants the base's four faults (R1, R2, R5, R10).
     - The release run of ``abalone_tra-eco-fix`` in release 1.4's ``make
       signoff`` caught 4 of 4 (*Sign-off of the base, the ECO revision and
       the derivative*, section 12.3).
   * - R53
     - Open in release 1.3: the kit's extra DRC deck was never run on a GDS
       of the timing ECO's revision.
     - low
     - The deck runs on this release's final GDS of that revision.
     - Run on release 1.4's GDS of ``abalone_tra-eco-fix`` and
       ``abalone_tra-fix``: 4 markers each, all of rule M2.c1 in the kit's
       two-port SRAM cell, none in the block's own layout (*Kit DRC
       rules beyond the main deck*, section 9). The markers are left as drawn.
   * - R54
     - Open in release 1.3: the strict antenna deck was not run on the
       final GDS of the release.
     - low
     - The deck runs on the three final GDS of this release.
     - Run on the three final GDS of release 1.4: no marker on any
       (*Antennas at the macros: strict deck*, release 1.4).
   * - R55
     - Open in release 1.3: hold margins of +0.010 and +0.006 ns at the fast
       corner on scan inputs, below what the ECO's own timing read.
     - medium
     - The closing stage times both corners with the sign-off's
       parasitics.
     - Closed with release 1.4's layouts, which are laid out anew with no
       functional ECO: their release runs read hold at +0.064 ns at the
       fast corner in both revisions (*Sign-off of the base, the ECO
       revision and the derivative*, section 12). The flow's final repair
       still times its own extraction, not the sign-off's parasitics.
   * - R56
     - A missed mark decided in the cycle that cuts the next interval's
       codeword 0, after a loss: the merge read the old interval's loss
       for the new codeword 0 and sent it erased.
     - high
     - The merge's interval state read by a result belongs to that result's
       interval.
     - ``make fix-record-cases-bench`` and ``e6-record-cases-bench``, cases
       ``loss_miss_track0`` to ``loss_miss_track12``, with the control
       ``loss_miss_first_bit``; failed before the change.
   * - R57
     - A miss that ends or leaves a track still cut a codeword, and with
       ``H`` = 1 a loss was counted after the track had ended.
     - low
     - No cut after such a miss, and a loss is declared only while the
       track is active.
     - The same benches, cases ``closing_miss_losses`` and
       ``resync_miss_losses``.
   * - R58
     - At some skews up to 128 cycles a data set took up to 1,461 cycles
       with ``c1_ready`` high, so a stall of 13,189 cycles lost interval
       ends.
     - high
     - The aligner starts a row's reads once the previous row's are
       granted, reads flag words once per pair of rows and queues one row.
     - ``make fix-stall-skew-bench`` and ``e6-stall-skew-bench`` at seven
       skews, among them the worst burst pattern found; the stall limit
       bench holds 13,359 cycles at zero skew.
   * - R59
     - Displaced jobs at ``H`` near ``W`` read back most of the interval's
       forward words, so two engines abandoned jobs and sent wrong pairs
       clear, and six missed the first-word budget.
     - high
     - Engines recompute the forward result from their own track-buffer
       words and read nothing back.
     - ``make fix-displaced-jobs-bench`` and ``e6-displaced-jobs-bench`` at
       three settings with ``c1_ready`` high and held.
   * - R60
     - A leading track's missed closing mark was taken as an ordinary miss,
       so the record gained a data set of the idle pattern and the next
       record was lost.
     - high
     - A missed mark stays provisional until codeword 16 of the next
       interval, and a closing mark found by then ends the track at the
       miss (specification, section 3.5).
     - The record cases bench, cases ``leading_miss_*`` at four tracks and
       leads of 40 to 100 cycles. Rows of data set ``N - 2`` may be erased
       when ``c1_ready`` is held across such a miss (listed).
   * - R61
     - ``SYNC_WAITING`` dropped a second sync mark of one track within a
       round of 16 cycles.
     - low
     - Sync marks are taken from four tracks a cycle in a round of 4.
     - The record cases bench, cases ``waiting_marks_*``, with the RTL's
       assertions on.
   * - R62
     - The derivative's locked-bench mutant check on release 1.4's RTL
       caught 25 of 30 against 26: no run saturates a counter past 8,192,
       loads all six engines with jobs of both offset signs, or grants both
       jobs of a track buffer in one cycle.
     - medium
     - A port-level bench of the derivative's cases, named in its
       sign-off configuration as an extra bench.
     - ``make fix-``/``e6-derivative-cases-bench`` and mutant runs
       ``e6_derivative_*``; a sign-off mutant run with the bench caught 29
       of 30 and 17 of 20. A release run counts the locked bench alone, so
       the release figure stays at 25 of 30 and is listed (*Mutant bench
       runs*, section 7).
   * - R63
     - The release run of ``abalone_tra-fix`` could not build planted fault
       R2: its patch changes a framer line that the mended record-end patch
       holds as context, so the record-end patch no longer applied.
     - medium
     - The patched copies plant R2 by a patch of the record-end patch
       (``displaced_rule_removed_patched.patch``).
     - The locked bench's ``slips`` run and five others fail on it at two
       and six engines; release runs of release 1.4 (*Sign-off of the base,
       the ECO revision and the derivative*, section 12).
   * - R64
     - The whole-block guard proofs of survivor 102 stopped at elaboration
       once the reset synchronizer's bypass became a library mux, and
       reported NOT PROVED in 0 s.
     - low
     - The cases read the mux cell's simulation model.
     - ``make fix-mutant-proof-track_framer_post_load_guard`` and
       ``..._e6``: undecided at the 3,000 s limit, as before the change.
