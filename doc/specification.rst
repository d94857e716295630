.. ============================================================================
.. specification.rst
.. Functional specification of the track read aligner
.. ============================================================================

====================================
Abalone-TRA functional specification
====================================

1 Design
========

Abalone-TRA receives 16 tape tracks from the read detectors, frames and
decodes each track, recovers the data that follows a loss of sync by decoding
the track buffer backward from the next resync mark, merges the two results
per codeword, and delivers deskewed, interleaved byte pairs to the C1 decoder.
It also carries the write formatter's 128-bit bus from the north edge to the
south edge through exactly two register stages. A tape drive controller holds
two copies, one for each half of its 32-channel head.

The block is one flat level, ``abalone_tra``, built in IHP SG13G2 at 125 MHz.
It holds 12 SRAM macros: eight two-port track buffers and four single-port
alignment buffers. The ports and registers are specified in the interface
document, and the floorplan and clock tree in the physical design document.

The number of recovery engines, ``ENGINE_COUNT``, is chosen at build time
from 2 to 8 by the define ``TRA_ENGINE_COUNT``. The base takes the default
of 2. The six-engine derivative, level ``abalone_tra_e6``, is built from the
same RTL with 6. Logic that only more than two engines need is generated
only for them, so the base of release 1.2 has the logic of release 1.1.
With more than two engines the design differs from the base as follows.

* Grant. The dispatcher grants up to ``ENGINE_COUNT`` jobs in one cycle,
  one for each free engine. The oldest jobs go to the lowest-numbered free
  engines, and jobs posted in the same cycle count lower track first. A job
  posted in a cycle queues behind every job already waiting, and is granted
  in that cycle when enough engines are free. Each engine has its own job
  fields. With two engines one job is granted a cycle.
* Ports. Two jobs of one track buffer granted in the same cycle take port B
  for the older and port A for the younger.
* Alignment-buffer order. Each alignment buffer serves forward writes
  first, then the aligner, then the engines. With two engines the
  lowest-numbered engine goes first. With more, the engines take turns on
  each buffer, starting after the engine served last.
* Held requests. Each engine holds up to three requests at the alignment
  buffers, against two in the base. While its oldest request waits, the
  next one may go on another buffer if it belongs to the same job and
  no forward write, aligner read or other engine's oldest request takes
  that buffer in the cycle. Writes to any one address keep their order.

Release 1.4 changes the end of a record after a long ``c1_ready`` stall,
adds two counters, and changes the merge, the handling of missed marks, the
aligner's fetch, the engines' compare and the count of sync marks while a
record end waits. Its RTL is laid out anew as ``abalone_tra-fix`` on the
base's outline and pins, with its timing ECO ``abalone_tra-eco-fix``, and
the six-engine derivative is built from it. This document specifies release
1.4. Where an earlier release behaves otherwise, the section names it, and
the *Abalone-TRA release record* gives the rest.

2 Track format
==============

2.1 Bits and cycles
-------------------

Track ``t`` delivers two bits per cycle of ``clk_core`` on ``det_data[2t+1]``
and ``det_data[2t]`` while ``det_valid[t]`` is high. Bit ``2t+1`` is the
earlier of the two on the tape. A cycle with ``det_valid[t]`` low carries no
bits of track ``t``. Every count of bits below counts only valid bits, so a
track keeps its framing across cycles without valid.

2.2 Record
----------

The table below gives the layout of one record on one track, in tape order.

========================  ==============================================
Part                      Content
========================  ==============================================
Preamble                  at least 32 bits of ``10`` repeated
Interval 0                sync mark, then 240 codewords
Interval 1 to N-1         resync mark, then 240 codewords
Closing mark              closing mark, no codewords
Postamble                 at least 32 bits of ``10`` repeated
========================  ==============================================

An interval is 4,096 bits (2,048 cycles at full rate): a 16-bit mark and 240
codewords of 17 bits. A record holds at least one interval. Codeword ``c``
(0 to 239) of an interval occupies bits ``16 + 17c`` to ``32 + 17c`` counted
from the first bit of the interval's mark. The tracks of a record may be
skewed against each other by at most 128 cycles (256 bits).

2.3 Modulation code
-------------------

Each codeword carries one byte pair ``d[15:0]`` in 17 bits ``w[16:0]``, sent
from ``w[16]`` to ``w[0]``. The code is a rate-16/17 (0,10) run-length
limited code built from a rate-8/9 code on the low byte, placed between the
two nibbles of the high byte:

================  ======================
Codeword bits     Content
================  ======================
``w[16:13]``      ``d[15:12]``
``w[12:4]``       ``E(d[7:0])``
``w[3:0]``        ``d[11:8]``
================  ======================

``E`` maps a byte to a 9-bit word. Of the 273 nine-bit words that neither
start nor end with two zeros and hold no run of more than four zeros, its
values are the 256 lowest, in increasing order. ``E(b)`` is the entry in row ``b[7:4]`` and column
``b[3:0]`` of the table below (hexadecimal).

.. code-block:: text

         0   1   2   3   4   5   6   7   8   9   A   B   C   D   E   F
     0  085 086 087 089 08A 08B 08D 08E 08F 091 092 093 095 096 097 099
     1  09A 09B 09D 09E 09F 0A1 0A2 0A3 0A5 0A6 0A7 0A9 0AA 0AB 0AD 0AE
     2  0AF 0B1 0B2 0B3 0B5 0B6 0B7 0B9 0BA 0BB 0BD 0BE 0BF 0C2 0C3 0C5
     3  0C6 0C7 0C9 0CA 0CB 0CD 0CE 0CF 0D1 0D2 0D3 0D5 0D6 0D7 0D9 0DA
     4  0DB 0DD 0DE 0DF 0E1 0E2 0E3 0E5 0E6 0E7 0E9 0EA 0EB 0ED 0EE 0EF
     5  0F1 0F2 0F3 0F5 0F6 0F7 0F9 0FA 0FB 0FD 0FE 0FF 109 10A 10B 10D
     6  10E 10F 111 112 113 115 116 117 119 11A 11B 11D 11E 11F 121 122
     7  123 125 126 127 129 12A 12B 12D 12E 12F 131 132 133 135 136 137
     8  139 13A 13B 13D 13E 13F 142 143 145 146 147 149 14A 14B 14D 14E
     9  14F 151 152 153 155 156 157 159 15A 15B 15D 15E 15F 161 162 163
     A  165 166 167 169 16A 16B 16D 16E 16F 171 172 173 175 176 177 179
     B  17A 17B 17D 17E 17F 185 186 187 189 18A 18B 18D 18E 18F 191 192
     C  193 195 196 197 199 19A 19B 19D 19E 19F 1A1 1A2 1A3 1A5 1A6 1A7
     D  1A9 1AA 1AB 1AD 1AE 1AF 1B1 1B2 1B3 1B5 1B6 1B7 1B9 1BA 1BB 1BD
     E  1BE 1BF 1C2 1C3 1C5 1C6 1C7 1C9 1CA 1CB 1CD 1CE 1CF 1D1 1D2 1D3
     F  1D5 1D6 1D7 1D9 1DA 1DB 1DD 1DE 1DF 1E1 1E2 1E3 1E5 1E6 1E7 1E9

A 17-bit word is valid when its bits ``w[12:4]`` are an entry of the table,
so exactly half of all 17-bit words are valid. The forward decoder and the
recovery engines give the byte pair of a valid word and an invalid mark for
any other. Coded data holds no run of more than 10 zeros, whatever the byte
pairs.

2.4 Marks
---------

Each mark is 16 bits, sent from bit 15 to bit 0. Bits 12 to 1 are zero, so a
mark holds a run of 12 zeros, which coded data never does. A mark can
therefore match only at its own position. Bits 15 and 14 give its kind.

===========  ==========  =========================================
Mark         Pattern     Use
===========  ==========  =========================================
Sync         ``E001``    first mark of a record
Resync       ``6001``    first mark of every later interval
Closing      ``A001``    ends the record
===========  ==========  =========================================

A mark is found only where all 16 bits match, at either of the two bit
phases of a cycle.

3 Framing and loss of sync
==========================

3.1 Settings
------------

The loss rules use three settings from the register map: the window ``W``
(4 to 32 codewords, reset value 16), the threshold ``H`` (1 to ``W``, reset
value 2) and the guard ``G`` (0 to 15 codewords, reset value 15). The mark
window is fixed at 16 bits on either side of the predicted position.

3.2 Record start and absent tracks
----------------------------------

A track outside a record searches every bit position for the sync mark. The
record starts at the first sync mark found on any enabled track. A track that
finds its sync mark within 256 cycles after that starts its interval 0 at the
mark's first bit. A track that has not found it by then, or that is disabled
in ``TRACK_ENABLE``, is absent for the record. Every codeword of an absent
track is sent erased, and the track takes no part in the record's timing.

3.3 Loss inside an interval
---------------------------

While in sync, the framer cuts codewords 0 to 239 of the interval and the
forward decoder decodes each. The framer keeps the validity of the last
``W`` codewords of the current interval (fewer at its start). When codeword
``c`` brings the count of invalid codewords among them to ``H``, a loss is
declared with the declaration point ``D = c`` and the loss point
``L = max(0, c - W + 1 - G)``. The track is then lost for the rest of the
interval. Codewords after ``D`` are written as erasures by the merge.
At most one loss is declared in an interval.

3.4 Next mark
-------------

Whether in sync or lost, the framer predicts the next mark at bit ``P``,
4,096 bits after the first bit of the interval's mark, and searches for a
resync or a closing mark whose first bit lies from ``P - 16`` to ``P + 16``.
The first match in that window decides.

* Found at ``P`` with no loss in the interval: the interval ends cleanly.
* Found at ``P' != P``, or found anywhere in the window after a loss in the
  interval: if the interval has no loss yet, one is declared with
  ``D = 239`` and ``L = max(0, 240 - W - G)``. A recovery job is posted from
  the found mark for the interval's loss.
* Not found by ``P + 16`` (missed mark): if the interval has no loss yet,
  one is declared with ``D = 239`` and ``L = max(0, 240 - W - G)``. No job
  can be posted, so codewords ``L`` to 239 are erased.

After a found resync mark, the next interval starts at the found mark's
first bit. After a missed mark, the next interval starts at ``P`` on the
predicted framing, in sync, unless section 3.5 ends the track's record at
that mark. After a found closing mark, the track's record ends. A track
whose marks are missed twice in a row leaves the record at the second miss,
unless the record is closing at that miss, and its later intervals are
absent.

3.5 Record end
--------------

The record is closing from the second cycle after the last bit of the
first closing mark found on any track reaches ``det_data``. A track ends its
record at a missed mark, as if the closing mark had been found at ``P`` with
the loss of a missed mark, when the record is closing in the cycle in which
bit ``P + 304`` of the track reaches ``det_data``. That bit is the last bit
of codeword 16 of the next interval on the predicted framing, 136 or 137
cycles after the miss (bit ``P + 31``) at full rate. Every closing mark
found from before the miss to 134 cycles after it therefore ends the track,
a miss and a closing mark a few cycles apart included, and within the skew
of section 2.2 a lagging track finds the record's closing mark at least 14
cycles before that limit. A miss that no closing mark follows in that time
is an ordinary miss (section 3.4). A second miss in a row ends the track's
record if the record is closing at the miss, and otherwise makes the track
leave the record at once.

From a first miss until the record is closing or bit ``P + 304`` arrives,
the track's next interval is provisional. It is framed, decoded and written
to the alignment buffers as any interval, and a loss declared in it is
counted when bit ``P + 304`` arrives. If the record starts closing first,
the interval is withdrawn: no further codeword is cut, its loss is not
counted, it posts no job and no data set carries it. The words that it has
already written count for the overrun of data set ``k - 2`` (section 7.2).
If no track finds the record's closing mark, every track takes its missed
closing mark as an ordinary miss and leaves the record at its next miss. A
track that has ended or left the record waits for the record end.

The record ends when every track has ended or left it, every
job of the record has finished or been abandoned, and every data set of the
record has been sent in order. The data sets run to the last interval of
the track that holds the most intervals, and section 7.3 gives the one case
in which a track loses an interval. The record end therefore waits for
``c1_ready``, however long it stays low. A track searches for the next sync
mark only after the record has ended, and a sync mark that it finds while it
waits starts nothing (section 3.6).

3.6 Gap between records
-----------------------

The gap between two records is counted from the last bit of the latest
closing mark of the first record to the last bit of the earliest sync mark
of the next, both at ``det_data``. A sync mark is found when its last bit
reaches ``det_data`` 3 or more cycles after the last word of the first
record has moved at C1 with ``c1_ready`` high, and one that comes 0 to 2
cycles after that move may start the next record or count as one found
while the record end waits (below). The interface, section 2, gives the
record end when ``c1_ready`` is low for the last words. The record end
waits for the jobs of the last interval and then for its data set of 960
words, so the least gap depends on the recovery in the last interval. The
table below gives the least gap at zero skew, with a next record of one
interval (``make fix-record-figures-bench``, ``e6-record-figures-bench``).
In every case the least gap came 3 cycles after the last word of the first
record moved, and at one cycle less the next record was lost whole and
``SYNC_WAITING`` counted 16.

==========================================  =======  ==================
Last interval                               Engines  Least gap (cycles)
==========================================  =======  ==================
no loss                                     2 or 6   985
all 16 tracks dropped, every mark           2        2,264
displaced
all 16 tracks dropped, every mark           6        1,445
displaced
==========================================  =======  ==================

Without a stall the job deadline bounds the gap. The last job ends at most
1,792 cycles after the latest closing mark, the data set's first word
follows within the 100 cycles of section 7.1, and its 960 words take 959
more, so a gap of about 1,792 + 100 + 959 + 3 = 2,854 cycles suffices in
every case.

After a stall the record end also waits for every data set still held.
Once ``c1_ready`` is high again the aligner sends them back to back, up
to seven of them, each within the time that section 7.3 gives for one data
set. The least gap after a stall is therefore the time for which
``c1_ready`` stays low after the closing mark, plus that time for each data
set still to be sent. With ``c1_ready`` low from the first word of data set 1 of an
eight-interval record to 100 cycles after the latest closing mark, the
least gap was 6,919 cycles at two and six engines.

A record whose sync marks all come before the record end is lost whole.
No track joins it, and each track that ended or left the previous record
counts the sync mark that it finds in ``SYNC_WAITING``. The record's later
marks are resync and closing marks, which start nothing, so the next record
is the first whose sync mark comes after the record end. When the record
end falls among the sync marks of a skewed record, the record starts at the
first sync mark after the end, and the tracks whose marks came earlier are
counted and are absent from it (section 3.2). Tracks that missed the join
of the previous record or were disabled for it find nothing and count
nothing while the record end waits.

In releases 1.0 to 1.2 the framers ignored such sync marks in the same way,
without counting them. The least gap without a loss in the last interval
was 986 cycles on release 1.2's RTL.

4 Backward recovery
===================

4.1 Jobs
--------

A job carries the track, the bit address of the found mark in the track's
ring, ``L``, ``D``, whether it is displaced (section 4.2), the found mark's
offset from ``P`` and the interval's parity. Jobs are granted oldest first
(lower track first when posted in the same cycle) to the lowest-numbered
free engine, one a cycle with two engines and up to one for each free engine
with more (section 1). An engine reads the track buffer on port B, or on
port A when another engine holds port B. At most two jobs run on one track
buffer. A read on port A goes straight to the track buffer, without the
cycle of the port's read queue, when that queue is empty and no word of the
track writers waits for the port.

4.2 Decoding
------------

The engine decodes codeword ``c`` from the 17 bits that end just before
``M - 17(239 - c)``, where ``M`` is the bit address of the mark's first bit,
in the order 239, 238 and down to ``L``. It then decides each codeword as
follows.

=====================  =====================================================
Codeword               Result written by the engine
=====================  =====================================================
``D < c <= 239``       the backward result: byte pair if valid, else erased
``L <= c <= D``        the byte pair if the forward and backward results are
                       both valid and equal, else erased
=====================  =====================================================

A job whose mark was found off its predicted position (section 3.4) is
displaced: the mark's offset proves a slip in the interval, so the forward
results below ``L`` may be misframed too. The engine of a displaced job goes
on below ``L``, in the order ``L - 1``, ``L - 2`` and down to 0, and decides
each of these codewords as in the row ``L <= c <= D``.

The forward result of a codeword at or below ``D`` is the forward decoder's
result on the interval's predicted framing, whose codeword ``c`` starts at
``P - 17(240 - c)``, ``M - P`` bits before the backward word. The engine
takes it from the same track-buffer words and reads nothing back from the
alignment buffers. A valid word and its byte pair correspond one to one, so
the two results are valid and equal exactly when the backward word is valid
and both words hold the same 17 bits. A displaced job reads one track-buffer
word beyond the interval on the side of its offset.

The engine keeps the validity of its last ``W`` backward results, in decode
order. When the count of invalid ones reaches ``H`` at codeword ``e``, the
engine stops and erases codewords ``min(L, e)`` to ``min(239, e + W - 1 + G)``.
Codewords above that keep the engine's results, and codewords below
``min(L, e)`` keep the forward results.

With displaced jobs a one-bit slip leaves no wrong byte pair with a clear
flag. Two defect classes keep a residual. A burst that gives fewer than
``H`` invalid codewords in every window declares no loss, so its valid
garbage words leave clear. A slip after a burst whose loss was declared
inside the burst can leave misframed backward results clear above ``D``,
where the engine's window trips more than ``W - 1 + G`` codewords below the
slip. The table below gives the residuals measured on the reference model
at the reset settings, with 1,000,000 defects of each class and bursts of
17 to 400 random bits (record of the slip and burst residuals, section 5).

===========================  ==================  =================  ==========
Defect                       Defects with a      Of them, a wrong   Erased
                             wrong pair clear    pair outside the   codewords
                                                 burst              per defect
===========================  ==================  =================  ==========
One-bit slip                 none                none               47
Burst                        11.6%               none               58
Burst followed by a slip     7.3%                0.011%             108
===========================  ==================  =================  ==========

4.3 Deadline
------------

A job that has not finished 1,792 cycles after the last bit of its mark is
abandoned, and every codeword from ``L`` to 239 that it had not yet decided
is erased, and undecided codewords below ``L`` keep the forward results.
This keeps the aligner from waiting on a job that cannot end (section 7.1).
The engines never wait on ``c1_ready``, which holds only the aligner's
output (section 7.2), so with 2 to 8 engines and at most 16 jobs an interval
no job reaches the deadline. The deadline is a bound against a fault.

4.4 Latency
-----------

With every engine idle, the first recovered byte pair (codeword 239, or the
lowest codeword that the history holds) is written into its alignment buffer
at most 11 cycles after the cycle in which the mark's last bit is at
``det_data``. This holds for as many jobs posted in one cycle as there are
idle engines. The table below gives the worst latency measured on this
release's RTL by the runs named.

================================  =======  ========  ==============================
Jobs                              Engines  Latency   Run
================================  =======  ========  ==============================
tracks 0 to 5 in one cycle        6        10        ``make e6-same-cycle-bench``
tracks 0, 2, 4, 6, 8 and 10 in    6        11        ``make e6-same-cycle-bench``
one cycle
tracks 1, 4, 7, 10, 14 and 15 in  6        10        ``make e6-same-cycle-bench``
one cycle
both tracks of one track buffer   2        9 and 10  ``make recovery-bench``
================================  =======  ========  ==============================

5 Merge
=======

The final result of codeword ``c`` of interval ``k`` of a track is given
below. An erased codeword leaves with its erasure flag set and its data
zero.

==================================  ========================================
Case                                Result
==================================  ========================================
No loss in the interval             forward result (invalid is erased)
Loss, job finished                  as in section 4.2: ``c < L`` forward,
                                    unless the job is displaced and decided
                                    ``c``; ``c >= L`` the engine's result
Loss, no job (missed mark)          ``c < L``: forward; ``c >= L``: erased
Loss, job abandoned                 as a finished job for the codewords it
                                    decided, else ``c < L`` forward and
                                    ``c >= L`` erased
Absent track                        erased
==================================  ========================================

6 Alignment buffer layout
=========================

Data set ``k`` is interval ``k`` of every track. The alignment buffers hold
two data sets, selected by the parity of ``k``. Each track has 64 words a
data set. Words 0 to 59 hold four byte pairs each, codeword ``4w + q`` in bits
``16q + 15`` to ``16q``. Words 60 to 63 hold erasure flags, codeword
``64j + i`` in bit ``i`` of word ``60 + j``. Word ``w`` of track ``t`` of
parity ``p`` lies in alignment buffer ``(t + w) mod 4`` at address
``{p, t[3:0], w[5:2]}``.

The merge writes every word of every interval of a present track, data words
as four codewords complete and flag words as codewords 63, 127, 191 and 239
complete. Engines write with bit masks, so each writes only its own
codewords. Writes to one address are carried out in the order posted, so a
merge's flag word always lands before an engine's write to the same word.

7 Output
========

7.1 Order and rotation
----------------------

The aligner starts data set ``k`` once data set ``k - 1`` has been sent and
every present track has finished interval ``k``: its forward pass has ended
and its job, if any, has finished or been abandoned. The first word of data
set ``k`` is presented (``c1_valid`` high with ``c1_first``) at most 100
cycles after the latest of three events: the last word of data set
``k - 1`` entering the output stage (the interface, section 2), the last
bit of interval ``k``'s latest mark at ``det_data``, and the end of interval
``k``'s last job. Cycles in which ``c1_ready`` is low while words of data
set ``k - 1`` wait add to this bound. The aligner sends 960 words,
numbered ``j = 16w + 4q + g`` for ``w`` 0 to 59, ``q`` 0 to 3 and ``g`` 0 to
3. Lane ``i`` of word ``j`` (``c1_data[16i+15:16i]`` and ``c1_erase[i]``)
carries codeword ``c = 4w + q`` of track ``(4g + i + c) mod 16``. The track
order therefore rotates by one for each codeword, so that a track's
consecutive byte pairs reach different C1 interleaves. ``c1_first`` is high
with word 0 of every data set.

7.2 Flow control and overrun
----------------------------

A word is transferred in a cycle in which ``c1_valid`` and ``c1_ready`` are
both high. While ``c1_valid`` is high and ``c1_ready`` low, the word and its
flags hold. The writers of data set ``k + 2`` overwrite data set ``k``, so
the aligner checks each track when it fetches row ``w``. The track's four
byte pairs of that row are sent erased, and the overrun counter counts the
row once, when the track has ended interval ``k + 2``, or when its merge has
posted ``n`` data words of interval ``k + 2`` and ``n + 2 > w``. Whatever
the recovery, no row is overrun while ``c1_ready`` has been low for at most
100 cycles in total since every present track finished interval ``j``,
where data set ``j`` is the first of the data sets that were sent one
straight after another up to data set ``k``, apart from the rows of a track
that has lost an interval end (section 7.3). Without late jobs the
allowance is about 1,900 cycles.

The second condition applies while the track is still in the record. A
track that has ended or left the record writes nothing more, so rows that
no later interval overwrote are sent as written, those of data sets
``N - 2`` and ``N - 1`` of a record of ``N`` intervals included. For a
track whose record ended at a missed mark, the condition goes on applying
to the words that its withdrawn interval posted (section 3.5). These words
reach rows of data set ``N - 2`` that the aligner has not yet fetched only
after ``c1_ready`` has been low for more than 100 cycles, so without such a
stall that data set is sent as written on the track too.

7.3 Long stalls
---------------

The aligner keeps a backlog for each track, which counts the
intervals that the track's merge has ended and that have not yet been sent,
the data set being sent included. A data set counts as sent from the cycle
in which its last word enters the output stage (the interface, section 2),
and an interval end in that cycle is kept. The backlog holds up to 7
intervals. A stall is held in full as long as each data set has been sent
before any track ends the seventh interval after it, which comes
7 x 2,048 = 14,336 cycles after that track ended the data set's own
interval. With ``c1_ready`` high, a data set takes at most 992 cycles from
its first word to its last at any skew up to 128 cycles, and 960 cycles,
one word a cycle, when no stall has held it or the data set before it. That
figure was measured over 250 skew vectors at two and six engines, without
losses or jobs, and is not proved. Without jobs a data set starts 24 cycles
after the latest mark, within the bound of section 7.1. ``c1_ready`` may
therefore stay low for up to 13,359 cycles in total while one data set is
sent at zero skew, and for up to 13,189 cycles with 128 cycles of skew (the
least limit found over 60 skew vectors was 13,206 cycles). A data set that
starts late because of its jobs leaves less by the delay. A stall that
covers the end of the record is held whatever its length when the record
has at most seven intervals from the stalled data set on. The table below
gives the outcome of a stall.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
Every data set sent before any      every data set of the record is sent in
track ends the seventh interval     order, rows that a later interval
after it                            overwrote erased and counted as overrun
                                    (section 7.2) and the others as written
A track ends an interval while its  the interval end is lost and counted in
backlog holds 7                     ``BACKLOG_FULL``. The track's part of
                                    the record ends one data set early for
                                    each interval end lost, and its rows are
                                    sent erased and counted as overrun in
                                    every later data set of that part. In
                                    the data sets after it the track is
                                    absent, and its lanes are sent erased
                                    and not counted. Its later intervals
                                    count one lower for each loss, so that
                                    after one loss data set ``k`` waits for
                                    its interval ``k + 1``.
A track has ended or left the       its backlog falls to zero as its data
record                              sets are sent, and it stays absent for
                                    the rest of the record, however many data
                                    sets follow
==================================  ==========================================

The table below gives runs in which ``c1_ready`` goes low in the first
cycle that word 0 of the data set named is presented, with zero skew unless
stated. The first two rows are the stall limit bench (``make
fix-stall-limit-bench``, ``e6-stall-limit-bench``) and the others the record
figures bench (``make fix-record-figures-bench``,
``e6-record-figures-bench``), with the same figures at two and six engines.
No run sent a wrong byte pair with a clear flag.

=======================  ========================  ====  ========  ============  =============
Record                   ``c1_ready`` low          Sets  OVERRUNS  BACKLOG_FULL  Last word
                                                                                 after the
                                                                                 latest
                                                                                 closing mark
=======================  ========================  ====  ========  ============  =============
12 intervals             13,359 cycles in set 1    12    8,592     0             3,638
12 intervals             13,360 cycles in set 1    11    9,552     16            2,662
12 intervals, 128        13,300 cycles in set 1    12    8,952     6             3,580
cycles of skew
12 intervals             16,000 cycles in set 1    10    8,592     32            4,310
8 intervals              12,000 cycles in set 0    8     5,712     0             5,484
8 intervals              14,000 cycles in set 0    7     6,672     16            6,502
8 intervals              set 1 to 100 cycles       8     4,752     0             6,916
                         after the closing mark
=======================  ========================  ====  ========  ============  =============

In the skewed run the tracks were late by 25, 2, 0, 125, 115, 128, 90,
68, 80, 18, 124, 34, 105, 67, 84 and 90 cycles (tracks 0 to 15). The six
tracks late by 67 cycles or less (0, 1, 2, 9, 11 and 13) each lost an
interval end, and the other ten kept the record at 12 data sets, so the
six tracks' lanes were counted as overrun up to data set 10 and sent erased
as absent in data set 11.

Releases 1.0 to 1.2 compared each track's interval count with the data set
number modulo 8 and took a track as finished only while it was at most four
intervals ahead. A data set therefore had to be fetched before any track
ended the fifth interval after it, which held a stall of 9,252 cycles in
one data set at zero skew on release 1.2's RTL, and no more. After a longer
stall the data set in progress was sent, and rows that were fetched while a
track was six or seven intervals ahead carried the pairs of a later
interval with clear flags. The aligner then ended the record at once if
every track had closed, or waited until the counts came back into range
modulo 8, so that the later data sets were lost or sent with wrong pairs.
In the same way a track that had left the record was taken as present
again five data sets later, with no stall at all, and its lanes were sent
erased as overrun or with the pairs of its earlier intervals and clear
flags. The table below compares the two releases on the same runs.

=============================  ======================================  ==============================
Run                            Release 1.2                             Release 1.3
=============================  ======================================  ==============================
8 intervals, ``c1_ready`` low  data set 0 sent with 3,712 wrong pairs  all 8 data sets, 5,728 rows
12,000 cycles in set 0         with clear flags, then the record       overrun
                               ended 6 cycles after the latest
                               closing mark and data sets 1 to 7
                               were lost
12 intervals, ``c1_ready``     data sets 2 and 3 sent only once the    all 12 data sets, 6,564 rows
low 9,253 cycles in set 1      counts wrapped, with 3,840 wrong pairs  overrun
                               each, and data sets 4 to 11 lost
8 intervals, ``c1_ready`` low  rows 0 and 1 of data set 6 erased, 960  data set 6 as written, 928
from set 5 to 100 cycles       rows overrun                            rows overrun
after the closing mark
12 intervals, track 2 leaves   410 wrong pairs with clear flags in     track 2 absent from data set
after interval 2, no stall     data sets 9 and 10, 122 rows overrun    3 on, no row overrun
=============================  ======================================  ==============================

8 Resets
========

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer. The logic of a domain leaves reset on the
second rising edge of its clock at which its reset input is high. Inputs of
that domain are taken from the third such edge on, and ignored before it.

A core reset alone returns the framers, jobs, engines, merges and aligner to
idle, the settings to their reset values and the counters to zero. During
it the detector inputs are ignored, ``c1_valid`` and ``pass_out_valid`` are
low, and ring accesses to the core are answered busy. The contents of the
memories are kept but never read before being written again. A ring reset
alone makes the ring output idle and abandons the packet in progress. The
core keeps its settings, counters and traffic. No port accepts a transfer
while the logic behind it is in reset.

9 Budgets
=========

9.1 Recovery rounds
-------------------

A job of a full interval (``L = 0``, or any displaced job) reads 128 words
at one a cycle, which takes about 140 cycles on port B and about 156 on port
A, where the writer takes 2 cycles in 16. A displaced job reads one word
more (section 4.2). No job reads the alignment buffers, so a job's time does
not depend on ``D``, ``H`` or the other engines. A defect that drops all 16 tracks
posts 16 jobs, two on each track buffer, so the jobs run in
``ceil(16 / ENGINE_COUNT)`` rounds whatever the track pairs. The table below
gives the last job's end after the latest mark, counting 156 cycles a round.

==============  ======  ======================  ==========================
ENGINE_COUNT    Rounds  Last job ends (cycles)  Margin to 1,792 (cycles)
==============  ======  ======================  ==========================
2               8       1,248                   544
3               6       936                     856
4               4       624                     1,168
5               4       624                     1,168
6               3       468                     1,324
7               3       468                     1,324
8               2       312                     1,480
==============  ======  ======================  ==========================

The full-drop bench (``+test=full_drop`` of ``tb/recovery_load_tb.sv``)
slips every track by one bit at the start of an interval, so that every
mark is displaced and every job decides codewords 239 down to 0. It runs
the drop once with ``c1_ready`` high, and once with the previous data set
held by ``c1_ready`` into the jobs, so that the aligner streams while the
engines run. The table below gives the figures measured on this release's
RTL by ``make e6-full-drop-bench`` (six engines) and ``make
full-drop-bench`` (two engines), in cycles after the latest mark. The first
word is that of the dropped interval's data set, and its budget is the
rounds' figure above plus the 100 cycles of section 7.1.

=======  ============  =============  ============  ==========  ============
Engines  ``c1_ready``  Last job ends  Limit         First word  Budget
=======  ============  =============  ============  ==========  ============
6        high          466            468           483         568
6        held          594            1,792         649         not checked
2        high          1,285          1,248, miss   1,302       1,348
2        held          1,374          1,792         1,393       not checked
=======  ============  =============  ============  ==========  ============

The aligner's reads go ahead of the engines' writes at the alignment
buffers (section 1), so the jobs run longer while the previous data set is
sent, and they are then held to the job deadline of 1,792 cycles rather
than to the rounds. In the six-engine run 594 C1 words were sent while the
jobs ran. The base with ``c1_ready`` high ends its last job 37 cycles past
the 1,248 cycles of the table above, because each of its eight rounds holds
a job on port A of up to 160 cycles with its grant. That figure is a listed
miss of the base against the table, and it stays within the job deadline.

The four alignment buffers are single-port, so they give at most 4
accesses a cycle. Forward writes take about 0.5 a cycle (64 words of each
of 16 tracks every 2,048 cycles), and the aligner 1.5 a cycle while it
streams (24 words a row on average, a row every 16 cycles). An engine only
writes: the data words above ``D``, its flag words and its first word,
about 64 accesses for a job whose ``D`` is near 0 and about 5 for a
displaced job whose ``D`` is 239. The six-engine runs of the table measured
2.75 accesses a cycle on average with ``c1_ready`` high, with a peak of 4 of
4, and 3.80 with the aligner streaming.

The top-level testbench's run ``test=full_drop`` drops all 16 tracks with
a burst early in an interval, so that every job covers the full interval,
at zero, linear and random skew. At six engines the first word of the
data set came 451, 355 and 329 cycles after the latest mark, against the
budget of 568. At two engines it came about 1,256 cycles after it at zero
skew, against 1,348.

9.2 Overwrite deadlines
-----------------------

A track's ring holds two intervals, so its writer overwrites the bits of
interval ``k`` from 2,048 cycles after the mark that ends it. The job
deadline of 1,792 cycles leaves 256 cycles of that. Data set ``k`` can start
at most 128 (skew) + 2,048 + 8 (mark) + 1,792 = 3,976 cycles after the
earliest track began interval ``k``. The earliest track posts its first word
of interval ``k + 2`` 4,096 + 8 + 34 = 4,138 cycles after that start, and one
more every 34 cycles, while the aligner fetches a row every 16 cycles. The
aligner therefore gains 18 cycles a row. Under the rule of section 7.2, rows
0 and 1 are overrun once the merge has entered interval ``k + 2``, at 4,104
cycles, so row 1 binds with 112 cycles. Less 12 cycles of fetch pipeline,
that leaves the allowance of 100 cycles.

9.3 Throughput
--------------

A data set is 3,840 byte pairs every 2,048 cycles, which is 1,875 byte pairs
per 1,000 cycles at the C1 port, using 960 of its 2,048 cycles.
