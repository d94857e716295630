Release 1.4: six defects of the patched RTL
===========================================

1 Defects and mends
-------------------

Six cases with legal input failed on the patched RTL of release 1.4 at two
and six engines. Each now has a case in a bench of the project's own, which
was run on the RTL before the change and failed for the reason below. The
mends are in ``eco/record_end_rtl.patch``.

==  ==============================  ===========================================  ==========================================
#   Case                            Cause                                        Mend
==  ==============================  ===========================================  ==========================================
1   codeword 0 sent erased after a  the merge ended the old interval in the      the merge's loss term reads the old
    loss and a missed mark          cycle that took the new interval's codeword  interval's loss only outside the end it
                                    0, which read the old interval's loss        processes (``interval_lost``)
2   ``LOSSES`` one high after a     a miss that ends or leaves the track still   no cut after such a miss, and a loss is
    track ends                      cut a codeword, and a loss was declared in   declared only while the track is active
                                    any mode
3   stall of 13,189 cycles loses    a row's reads started only when the row      reads start once the previous row's are
    interval ends at some skews     before moved to the output bank, and         granted, flag words are read once per pair
                                    forward writes that fall on one buffer       of rows, and one row is queued
                                    pushed rows to 28 cycles
4   displaced jobs at high ``H``    the engines read back the forward words      the engines recompute the forward result
    run 259 to 463 cycles           that they compare, two at a time, on one     from their own track-buffer words
                                    return bus
5   leading track's missed closing  the record was closing only after a found    a miss is provisional until codeword 16 of
    mark adds a data set and loses  closing mark, so the leading track took its  the next interval, and a closing mark found
    the next record                 miss as an ordinary one                      by then ends the track at the miss
6   ``SYNC_WAITING`` drops marks    one pending flag per track, served once in   sync marks are served four tracks a cycle
                                    16 cycles, while marks come 7 cycles apart   in a round of 4 cycles
==  ==============================  ===========================================  ==========================================

2 Benches before and after
--------------------------

The table below gives the new benches on the RTL before the change (commit
77ebfd4) and after it (commit 7b26112), at two engines; six engines gave the
same verdicts but where stated.

====================================  ==========================================  ====================================
Bench and case                        Before                                      After
====================================  ==========================================  ====================================
record cases, 15 cases                12 fail, e.g. ``got 0000 erase 1,           15 pass
                                      expected 2754 erase 0``, ``LOSSES[6]
                                      reads 2, expected 1``, ``SYNC_WAITING
                                      reads 24``
stall at skew, report's vector        data set 1 ends 13 cycles after interval    ends 41 cycles before it,
                                      8 ends, ``BACKLOG_FULL`` 2                  ``BACKLOG_FULL`` 0
stall at skew, burst pattern          432 cycles late, 11 data sets,              20 cycles early, 12 data sets
                                      ``BACKLOG_FULL`` 16
displaced jobs, W 16 H 16 G 15        4 jobs abandoned, first word 1,833          none abandoned, first word 1,293,
                                      (budget 1,348); six engines 1,227           jobs at most 158 cycles; six engines
                                      (budget 568)                                477
stall limit, zero skew                13,348 held, 13,349 lost                    13,359 held, 13,360 lost
====================================  ==========================================  ====================================

The locked testbench passed 16 of 16 items through the sign-off command at
two and six engines before and after the change.

3 Size and layout
-----------------

Unit synthesis put the aligner's mend at about 1,350 cells (911 registers,
most of them the queued row) and the engines' at about 1,450 added cells
with 286 registers removed from each engine, against an ECO size of 1,500
cells of which the record-end patch already took 1,436. So the patched RTL
is laid out anew on the base's outline, pins and settings
(``abalone_tra-fix``), and the timing ECO runs on that layout
(``abalone_tra-eco-fix``). The functional ECO's scripts (``eco/cones.py``,
``eco/fix_*.tcl``, ``eco/cut_cones.py``, ``eco/cone_shares.py``,
``eco/scan_chains.py``, ``tools/fix_equiv.mk``) stay in the tree and run at
commit 29aadd4 with ``make fix-layout eco-fix-layout``.

4 Not run and open
------------------

* The 992-cycle bound of a data set at any skew is measured over 250 skew
  vectors without losses or jobs, not proved.
* The rows of the stall table of the specification beyond the first two,
  the least gaps of section 3.6 and the example after a stall were first
  left at release 1.3's figures. The record figures bench (``make
  fix-record-figures-bench``, ``e6-record-figures-bench``) now measures
  them on this RTL and fails when one changes. Least gaps moved by 1 to 10
  cycles (985, 2,264, 1,445 and 6,919 cycles). In the skewed stall row six
  tracks lost an interval end where twelve did on release 1.3's RTL, and the
  other rows' overrun counts fell by 16 rows each. The bench takes
  ``c1_ready`` low in the first cycle that word 0 of the named data set is
  presented, which reproduces the first two rows, so part of that
  difference may come from the older runs' start point, which was not
  recorded.
* A track whose record ends at a missed mark may have rows of data set
  ``N - 2`` sent erased and counted as overrun when ``c1_ready`` is held
  for more than about 100 cycles across the miss, because its withdrawn
  interval's words stay in the alignment buffers. Keeping them apart would
  take about 3,000 registers.
* With the reset loss settings and a one-bit deletion in codeword 0 of an
  interval, the design erased 1 to 3 codewords just above a small ``D``
  that the reference model sends clear. This was seen in a probe of the
  displaced-job bench and not followed further.
* The base's full drop still ends its last job 37 cycles past the rounds'
  1,248 cycles (``make fix-full-drop-bench`` fails, as listed in the
  specification, section 9.1).
