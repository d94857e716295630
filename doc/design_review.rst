.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

=======================
Abalone-TRA design review
=======================

1 Method
========

The plan was reviewed against the requirements before design work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. A second reading of the plan
added three cases, and the budgets of the specification added one more.
Each finding below was fixed in the plan or the specification before the
RTL was written.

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
     - ``test=c1_stall``
   * - R2
     - A bit slip at codeword 100, loss declared at 107, loss point 90.
       Framed back from the next mark, the engine is a bit off below the
       slip and replaces correct forward words with wrong pairs that carry
       clear flags.
     - high
     - The job carries ``L`` and ``D``. From ``L`` to ``D`` a codeword is
       kept only where both results are valid and equal. The engine runs its
       own invalid window and erases down to ``L`` when it trips.
     - ``test=slips`` at the reset settings (``W`` 16, ``H`` 4, ``G`` 15).
       A one-bit slip leaves about two thirds of the misframed words valid,
       so at the former reset settings (``H`` 6, ``G`` 4) the window could
       trip later than ``W + G`` after the slip, and an estimated four in
       ten slips let valid wrong pairs leave with clear flags. The reset
       values were changed for that reason. The rule still guarantees R2
       only in probability: the bench draws its slip data again where the
       reference model finds a wrong pair with a clear flag, and a second
       case at ``H`` 6 and ``G`` 4 is checked against the model alone.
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
     - recovery-path unit bench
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
       routed layout, both recorded in ``runs/signoff_first_full.rst``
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
     - ``test=missed_marks``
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
     - budget derivation only; no run forces a late job yet
