=====================================
Functional ECO stages, first trials
=====================================

1 Purpose
=========

The record-end change of release 1.3 is made on the routed databases of
release 1.2 (``make release-databases`` checks their DEF hashes). Before
the change itself was ready, the stages were brought up on a throw-away
change of the aligner's finish logic with 48 new registers, built into
``build/fix-dev`` outside the flow. The change was never committed; only the
stages and what these runs taught went into ``eco/``. The runs below were
made on the base database (``build/flow/final.odb``).

2 Finding the changed cones
===========================

The first version compared the cones of every register, memory and clock
gate input by structure, the routed netlist against the synthesis of the
patched RTL. With the unpatched RTL on both sides it reported 5,828 root
pins as changed, because the router's repair remaps logic (instances named
``remap*`` join two gates into one ``a221oi``, or an ``and4`` and an inverter
into a ``nand4``). Against the release's own synthesis instead, the
throw-away change moved 13,699 root pins: synthesis of a patched RTL
restructures logic far from the change.

The cones are therefore compared by function. Every net of both netlists
is simulated on 8,192 patterns of register, port and memory values (a
quarter each at even odds, mostly ones, mostly zeros, and mostly ones or
zeros by leaf), and a net of the patch matches a net of the layout when
the values agree and the two rest on the same registers and ports.

=====================================  ===========  ==================  =====================
Comparison                             Root pins    Cells added         Removed
=====================================  ===========  ==================  =====================
structure, layout against unpatched     5,828       (19,155)            (24,258)
structure, synthesis against patched   13,699       (52,187)            (60,724)
values only, layout against patched        25       224                 39
values and support                         92       414                 208
=====================================  ===========  ==================  =====================

The values alone were not enough. The proof of the first such layout
against the patched synthesis (``eqcheck``, registers paired) failed on 25
points: ``set_absent`` took its own output as next state, because the
condition that loads it (a data set start) was never true in 8,192 random
patterns, and a net that was high in every pattern was taken for a
constant. With the support test, and constants taken only from nets that
rest on no register, the proof passed. The larger count is the price: a
cone whose synthesis reads a register that is redundant in it is rebuilt
too.

3 Placement and routing
=======================

New cells start at the mean of the cells they connect with, in eight
rounds for cells that meet only new cells. With every old cell locked, 45
of 272 cells landed more than 12 rows from their place (171 um), since the
aligner's rows hold no free site. The stage now takes out the decap cells
around such a place, lets the combinational cells within 6, 12 and 18 um
move aside (never a register, a tie or a clock cell), and legalizes again:
the largest move fell to 77 um, with 216 old cells moved aside.

The repair moved a register by one site while making room for its buffers,
although the register was dont_touch. Every old cell is now locked while the
repair runs.

The first detailed route failed with DRT-0073 on a pin of a new register
that a held clock wire covered on Metal2. The held-wiring script compares
names: the lists of changed cells and touched nets hold the database's
names, with the brackets of a bus bit escaped, and the DEF's names were
compared unescaped, so no net beside a new cell was released, and 150 nets
that had new pins stayed held with their old wiring (150 opens). Both
lists are now read unescaped; the timing ECO's lists hold no such name, and
its DEF is unchanged (same hash). After that the route ended with no
violation, no antenna and no wiring fault in 34 s.

The wiring gate then found 7 untouched nets rewired: a pin that was first
joined to a net and then moved to a nearer buffered copy of the same
function left that net with its old pins but its wires taken up. A net
now counts as touched only where its pins end up changed.

4 Results of the trial
======================

==========================================  ==========
Figure                                      Value
==========================================  ==========
cells added, removed, resized and moved     936
decap cells taken out                       177
setup slack, slow corner (extracted)        +0.287 ns
hold slack, fast corner                     +0.033 ns
router violations, antennas, wiring faults  0, 0, 0
untouched nets rewired                      0
frozen registers out of chain order         0
layout against patched synthesis            one register without partner (below)
cones outside the change, against 1.2       EQUIVALENT
==========================================  ==========

One register (``u_align_writer.path_request[175]``) that the release's
synthesis kept as a constant was dropped as unused by the patched one. The
layout keeps it, with its place in its chain, and the proof against the
patched synthesis ended INCONCLUSIVE on it (exit 2), which the flow counts
as a failure.

5 The record end on the base
============================

The record end's patch (``eco/record_end_rtl.patch``) was then put through
the same stages on both release 1.2 databases. The runs below are from the
working checkout of this record's commit, on the base database unless
named. Each row is one run of ``make fix-layout`` after the change named.

=============================================  =======  ========  ==========  ==========
Change                                         Cells    Moved     Setup, ns   Hold, ns
                                               changed  aside     slow        fast
=============================================  =======  ========  ==========  ==========
first run, neighbours moved aside              2,917    660       -0.164      +0.028
no old cell moved, decaps freed in 6 rounds    2,268    0         -0.511      +0.013
new registers on leaves below the fanout       2,318    0         -0.249      +0.048
limit, groups within 40 um
sum of waiting sync marks registered (RTL)     2,272    0         -0.302      +0.027
losses at a full backlog registered (RTL)      2,222    0         +0.080      +0.056
decap cells of the base kept                   2,363    0         +0.066      +0.047
every net taken from the layout proved         2,367    0         +0.101      +0.046
new leaf buffers on parents chosen by arrival  2,245    0         +0.249      +0.051
decaps freed, old cells moved aside, clock     3,227    1,051     +0.083      +0.051
and chains chosen where registers landed
=============================================  =======  ========  ==========  ==========

The last two rows were run on the timing ECO's revision too (``make
eco-fix-layout``): 2,204 cells and -0.826 ns of setup, then 3,191 cells,
1,008 old cells moved aside and +0.248 ns. The slack columns are the ECO's
own final timing on its extraction, at nominal RC; the sign-off times the
slow corner with 1.12 times that capacitance, and read the base's layout of
the second-last row at -0.405 ns where this timing read +0.315 ns (section
6).

Three causes were found and fixed on the way. Equal random values with
unequal support (121 changed roots, 39 of them synthesis noise such as
``gen_track[12].u_framer.cut_codeword``) are now settled by an SMT solver
(82 roots remain). The new leaf buffers first stood at their group's
centre and drew long wires from their parent nets: the slow corner's skew
rose to 1.25 ns, and the launch of the framers' new registers came 0.64 ns
late. And the first placement stage took every decap cell out with the fill,
23,641 of them across the die; only those where new cells need sites are
now taken out.

The sign-off run of the layout before the last row (``signoff run
signoff/abalone_tra_fix.toml``) then failed equiv on one register,
``gen_track[11].u_framer.mode[0]``: one net of the layout had been taken
for a net of the patch on equal values over 8,192 patterns and equal
support, and the two differ in a rare state. The cone search now proves
every net that it takes from the layout (1,452 solver calls, 18 candidates
refused, 80 s), and a solver check of all 16 framers' ``mode[0]`` roots on
the new layout passes. The same run's netlist simulation failed every test
with no data set sent, very likely from that register; it was not run again.
The same run also passed lock, design, bench, coverage, mutants, size,
placement, structure, grid, antenna, macros, crossings, parasitics,
electrical, corners, exceptions, clocks, constrained, sdc and frozen (with
the new registers and leaf buffers listed as exceptions of the clock tree),
and failed slack: -0.306 ns of setup into the clock gate of engine 0 and
-0.035 ns of hold on scan inputs of framer 15.

What these runs left open was taken up in the runs of section 6.

6 Clock, placement and proofs of the record end
===============================================

The runs of this section are from the working checkout of this record's
commit. Each names the make target that made it.

*Clock.* The clock check of the layout of the last row of section 5 failed:
1.473 ns of skew at the slow corner. The check's list of sink arrivals
(``build/clock_check/REVISION/slow.arrivals.csv``) against release 1.2's
showed every old sink 0.10 to 0.35 ns later and new registers from 1.18 to
2.94 ns. The cause was the choice of parent for a new leaf buffer: the
nearest leaf whose parent had room was often a mixed net high in the tree
(``clknet_7_9`` or a level-2 net), whose wire grew from 548 to 1,490 um
when the new buffer was added, and a buffer placed beside a far sibling
drew a 560 um leaf wire to its one register. The patch stage now reads the
start's SPEF, takes as target the median arrival of the registers around a
group, joins a leaf only within 0.1 ns of that target, and hangs each new
leaf buffer, at its group's centre, on the parent whose leaves arrive
nearest the target (each micrometre of new parent wire counted as 0.5 ps);
where every parent around is full, a copy of a parent's driver on its own
parent gives a new parent at the same depth. Its report
(``reports/1_patch.clock.txt``) lists target and expected arrival for each
buffer. The skew of the base then fell to 0.505 ns (``make
fix-clock-check``) with +0.249 ns of setup by the ECO's own timing.

*Placement.* The sign-off run of that layout (``signoff run
signoff/abalone_tra_fix.toml --release``, 35 min) passed every check but
slack (-0.405 ns on four bits of the registered sum of waiting sync marks,
from the sync-mark register of framer 9), the ECO size goal, two pending
rows that no longer failed, and the record check, which a release run asks
for and which no ``--record`` run had written. Its worst path crossed the
die five times on 0.15 pF wires: the sync-mark registers of framers 9 and
11 to 15 had been legalized 600 um from their framers, and their clock
buffer stood at the intended place. Two faults were behind it. The
decap-freeing loop tested a cell's class before its name, and the library
marks decap cells as spacers, so no decap cell was ever freed; and the
timing ECO's database holds no decap cells at all. The loop now frees
decaps first, and from its second round moves old logic cells aside; the
clock and the scan chain of new registers are chosen after legalization,
where the registers landed, and the clock buffers are legalized last. The
timing ECO's revision went from -0.826 to +0.248 ns by its own timing,
with the sum's path at +1.459 ns, and the base's worst path became the
core reset's tree into the clock gate of engine 0 (+0.083 ns), whose nets
gained the new registers' resets and repair buffers.

*Proofs.* The patched synthesis drops ``u_align_writer.path_request[175]``
and ``[351]``, which the layouts keep in their chains, so the proof against
it cannot pair registers one to one. It now runs with free registers and
the designs alike after the settling ticks (``mode: settled``): EQUIVALENT
for both revisions (``make fix-equiv``, ``eco-fix-equiv``, 12 to 16 s). The
proofs against release 1.2 outside the changed cones stay paired and strict:
EQUIVALENT (``make fix-equiv-frozen``, ``eco-fix-equiv-frozen``).

=========================================  =================  =================
Figure                                     abalone_tra-fix    abalone_tra-eco-fix
=========================================  =================  =================
cells added, removed, resized and moved    3,227              3,191
old logic cells moved aside                1,051              1,008
decap cells freed                          2,795              none in the start
new leaf and parent clock buffers          32 and 2           35 and 2
setup, slow, own final timing              +0.083 ns          +0.248 ns
hold, fast, own final timing               +0.051 ns          +0.051 ns
skew, slow corner (clock check)            0.436 ns           0.424 ns
insertion, slow corner                     2.628 ns           2.617 ns
macro local skew, largest                  0.162 ns           0.166 ns
router violations, antennas, faults        0, 0, 0            0, 0, 0
untouched nets rewired                     0                  0
chains flushed                             16                 16
proof against patched synthesis            EQUIVALENT         EQUIVALENT
proof against release 1.2, outside cones   EQUIVALENT         EQUIVALENT
=========================================  =================  =================

The ECO size stays over 1,500 in both revisions, as section 5 explains.

*Sign-off runs.* ``signoff run signoff/abalone_tra_e6.toml --record`` on
the rebuilt derivative ended SIGNOFF OPEN: 28 checks passed, among them
slack (+0.213 ns setup, +0.058 ns hold at the fast corner), mutants, gatesim,
ir, lvs and drc, and ``rtl`` failed as listed in signoff/pending; it wrote
the derivative's figures to ``runs/signoff.csv``. An earlier run of the same
configuration was stopped by the machine running out of memory. Neither
patched revision had a whole run on its final layout; ``--only
slack,electrical`` gave -0.281 ns of setup and -0.003 ns of hold for the
base (listed) and +0.139 and +0.010 ns for the timing ECO's revision. The
strict antenna deck was not run on any release 1.3 GDS.

7 Reset branches and the closing stage
======================================

The runs of this section are from the working checkout of commit 95ec4e6
(``make -j2 fix-layout eco-fix-layout``, then ``make fix-gate
eco-fix-gate`` and ``signoff run signoff/abalone_tra_fix.toml --only
slack,electrical`` with the same for ``abalone_tra_eco_fix``).

*The reset path into engine 0's clock gate.* The base's worst path of
section 6 ran from the core reset synchronizer through 25 buffers of its
tree to the clock gate of engine 0, whose enable is checked against the
gate's early clock. At the start it had +1.725 ns by the ECO's own timing.
In the patched layout six new buffers stood in series on it
(``fanout58477``, ``fanout58539``, ``fanout58554``, ``load_slew58588``,
``fanout58567``, ``fanout58570``): the patch had hung the new registers'
resets on the copy of the reset nearest each, and the nearest copies with
room were trunk nets with one or two loads; the repair then split those
nets for fanout and put its buffers ahead of every old load downstream.
A function carried on at least 32 buffered copies (the core reset has 64)
now takes no new load on its nets: its new loads go in groups of up to 7
within 60 um, each under a new ``sg13g2_buf_4`` that taps the copy with
room nearest the group's centre (31 branch buffers in each revision,
``reports/1_patch.trees.txt``). The path then met the margin.

*The registered sum of waiting sync marks.* The next worst ends were the
bits of ``sync_waiting_count``: sixteen single-bit events from framers
across the die summed in one cycle, on new cells whose nets run up to
0.15 pF with 0.8 ns edges. The repair before routing saw them with slack
on estimated wires and left them; the repair goes by the worst end, and
the worst ends of the start (``u_dispatcher.grant_history``, the track
buffers' read paths) are held, so its table shows no change at all
(``logs/2_repair.log``). ``set_opt_config -close_reachable 1`` was added
and changed nothing there, because on estimated wires these ends do not
miss. On the routed layout, with the extraction's capacitance times 1.12
as the sign-off's slow corner reads it, the base's worst end read
-0.609 ns.

*Closing stage.* A stage on the routed database (``eco/fix_close.tcl``,
``4_close``) now extracts the layout, times the slow corner on a copy of
the extraction with 1.12 times its capacitance (``eco/scale_spef.py``) and
the fast corner on the extraction as it is, and closes each end under
0.3 ns of setup by sizing up one cell of its path at a time, keeping a
step only where the end gains at least 2 ps and the design's worst slack
does not fall; only new cells and old logic cells that drive a touched
net may change. Each end of a touched net (not an SRAM input) under 0.1 ns
of hold at the fast corner gets a delay cell ahead of it. The changed cells
are legalized with every other cell locked, and a second route stage
(``5_route``, the same ``eco/route.tcl`` and ``eco/splice.tcl`` on the
closing stage's list) wires only their nets. The first version put a delay
cell ahead of an SRAM's ``B_ADDR[2]``, whose edge then broke the macro's
slew limit at the sign-off (0.83 ns against 0.595 ns); SRAM inputs are now
left out.

=========================================  =================  ===================
Figure                                     abalone_tra-fix    abalone_tra-eco-fix
=========================================  =================  ===================
branch buffers of the core reset           31                 31
closing: worst setup before, slow x1.12    -0.609 ns          +0.078 ns
closing: worst setup after                 +0.106 ns          +0.210 ns
closing: cells sized up, delay cells       7, 8               3, 6
cells added, removed, resized and moved    3,207              3,212
old logic cells moved aside                1,030              1,042
setup, slow, own final timing (nominal)    +0.245 ns          +0.246 ns
hold, fast, own final timing               +0.053 ns          +0.047 ns
router violations, antennas, faults        0, 0, 0            0, 0, 0
untouched nets rewired                     0                  0
sign-off slack: setup, hold                +0.118, +0.010 ns  +0.154, +0.006 ns
sign-off electrical                        pass               pass
proof against patched synthesis            EQUIVALENT         EQUIVALENT
proof against release 1.2, outside cones   EQUIVALENT         EQUIVALENT
=========================================  =================  ===================

The worst setup end left after closing in the base is a held start path
(``u_dispatcher.grant_history``), which the stage may not change. The
closing stage's sizing changed only new cells, so the count of resized old
cells stays 0; its delay cells count as added. The hold ends at +0.047 to
+0.053 ns by the own timing are old paths of the counter bank that the ECO
does not touch; the sign-off reads them at +0.006 to +0.010 ns.

The derivative is built from the same patched copy and has no ECO stage;
its netlist of the previous record had been synthesized from an earlier
state of the patch, which is why its ``rtl`` check failed there. Rebuilt
from this commit's patch, ``signoff run signoff/abalone_tra_e6.toml --only
rtl`` passed (19 of 81,305 compare points settled by random cycles, a note
of the check), and its row in signoff/pending was dropped.

8 Where the cones' cells come from
==================================

``make fix-cone-shares`` (and ``eco-fix-cone-shares``) runs
``eco/cone_shares.py`` on the cones file of a revision and charges each new
logic cell to the register inputs that it feeds through other new cells,
with the bits and tracks of one register name taken as one group. On the
cones of the layouts of commit ec742ca it printed the same figures for
both revisions:

=====================================================  ======
New logic cells by what they feed                      Cells
=====================================================  ======
aligner: backlog offset ``skipped`` (16 x 3 bits)      196
aligner: ``overrun_now``                               147
aligner: ``present``, ``finished``                     49
aligner: shared by the above and the overrun events    359
aligner: sum of lost interval ends (5 bits)            61
framers: ``mode`` and the waiting sync-mark event      161
counter bank: the two new event counters by track      117
counter bank: read multiplexer (``misc_read``)         79
top: sum of waiting sync marks (5 bits)                62
register file: decode of the new register              5
total new logic cells                                  1,236
new registers                                          122
old cells removed (they fed only the changed inputs)   471
=====================================================  ======

The aligner's new backlog (the interval count ahead of the data set plus a
per-track offset, a three-bit add and a three-bit up and down count in
each of 16 tracks) and what it decides take 812 of the 1,236 cells. The
cones reuse every net of the routed netlist whose function they need:
``eco/cones.py`` takes an old net wherever its values under random
register values agree and the solver proves it equal (1,434 of 1,452
candidate nets were proved), so the new cells are logic whose function
the routed netlist does not hold.

The count of section 7 therefore starts from 1,358 added and 471 removed
cells, 1,829 in all, before any clock buffer, reset branch, repair buffer
or moved cell. By reasoning on these figures, not by a run: leaving the
dead old cells in place would take the 471 off the count but leave them
switching on their inputs, and even a layout with no removed, moved or
repair cell would count the 1,358 cone cells with the 31 reset branches
and 37 clock buffers, 1,426 of the 1,500. The figure could be met only
with fewer new cells for the same function, for instance cones rebuilt
over the nets of the old cones that they replace (a resubstitution that
``eco/cones.py`` does not make), or a patch whose backlog reuses more of
the old interval compare. Neither was tried, and the ECO size stays open
for both revisions in signoff/pending with the count of section 7.

9 The patch redesigned for size
================================

Release 1.4 keeps the function of release 1.3's patch and redesigns it for
the ECO's size of 1,500 cells. The runs of this section are from the
working checkout of the commits that brought each design in, on both
release 1.2 databases, with ``make fix-cone-shares`` and
``eco-fix-cone-shares`` for the cones and ``make -j2 fix-layout
eco-fix-layout`` for the layouts.

*The design.* The merges hold their interval count when an interval end
would take a track's backlog past 7, so the three-bit difference between
interval count and data set number is the backlog itself for a track still
in the record. The hold is a register in the aligner for each track
(``backlog_full``, the difference is 7 and no data set end takes the track
down), gated in the cycle of use by the data set end, so that an interval
end that meets a data set end in the same cycle is kept, as in release
1.3. A loss sets a second register for each track (``backlog_lost``),
whose rows are sent erased for the rest of the record. A track that has
ended and was absent from one data set stays absent through the data
set's own absent mask, cleared at the record start, since its difference
wraps as the data sets go on. Presence, finish and overrun read the
existing difference, with no adder. The framers flag a sync mark seen
while they wait for the record end, and the counters' events of both kinds
are held one flag for each track and taken one track a cycle
(``event_serializer``), so the counter bank adds at most one a cycle and
needs no five-bit sum.

*Resubstitution.* The first measure of the design rebuilt every changed
cone from the patched netlist. The cone search now first tries to keep a
changed root's old cone: it takes the readers of one net of that cone to a
net of the patched netlist or a constant, or puts one gate after the old
root, wherever the values of all roots that the rewiring reaches then equal
the patched ones, and the solver proves each such choice before it is
taken. The merges' interval counts keep their old incrementers with the
increment's enable taken to the new net, and presence, finish and overrun
mostly keep their old compare with one gate.

*Cone shares.* The table below gives each design's cone shares on the base
before any placement (the timing ECO's revision gave the same within 20
cells). The first design's counts went to the counter bank as five-bit
amounts in registers, whose upper bits synthesis kept; the second takes a
one-bit count; the third gives ``backlog_full`` a reset, so that its
registers need no tie cell.

======================================================  ========  ========  ========  ========
Cone figure                                             Design 1  Design 1  Design 2  Design 3
                                                                  resub.
======================================================  ========  ========  ========  ========
new logic cells                                         971       830       826       807
new registers                                           110       110       102       102
old cells removed                                       494       200       194       187
total before clock, reset, repair and placement         1,575     1,140     1,122     1,096
======================================================  ========  ========  ========  ========

The third design's new logic cells by the registers they feed, on the timing
ECO's revision (``reports/0_cone_shares.txt``)::

      83  u_event_serializer.sync_pending[]      (the framers' waiting sync marks)
      72  gen_track[].u_merge.interval_count[]   (the hold, kept incrementers)
      50  u_register_ring.u_counter_bank.backlog_full[]
      50  u_register_ring.u_counter_bank.sync_waiting[]
      40  u_register_ring.u_counter_bank.misc_read[]
      32  u_event_serializer.loss_pending[]
      27  u_aligner.backlog_full[]
     199  shared between groups, and 1 to 10 at each old cell kept by resubstitution

The cone search kept 102 roots by resubstitution on each revision, with 68
old pins rewired and 42 gates after old roots; 1,176 of 1,179 solver calls
proved their nets equal.

*Placement trial.* With every old cell held (``ECO_MOVE_OLD_CELLS`` at 0)
the second design's new cells were legalized into free sites and, on the
base, into the sites of 2,432 decap cells taken out beside their loads.
Every new cell found a site. The table below gives how far the cells
landed from their aims (``reports/1_patch.summary.txt`` and
``1_patch.far.txt``).

=====================================  ========  ========
New cells legalized                    Base      Timing
                                                 ECO
=====================================  ========  ========
more than 20 um from their aim         275       274
more than 50 um                        189       190
more than 100 um                       145       145
more than 200 um                       29        28
largest distance                       295.8 um  295.8 um
=====================================  ========  ========

The far cells are mostly the serializer's and the counters' registers, whose
aims lie in the dense rows around the register ring and the aligner (58 of
the 190 beyond 50 um are registers). Since their paths are short in
logic, no old cell was moved for them: the layouts below hold every old
cell in place, and their paths were timed. With decaps freed and old cells
moved aside, release 1.3 had moved 1,030 and 1,042 old cells.

*Layouts.* The table below gives the count by kind of each layout, from
``reports/4_final.changes.txt`` and the stage reports. The first two rows
are the second design with the setup repair at the timing ECO's margin
(0.6 ns) and at 0.3 ns; the third is the third design, which also takes a
scan enable copy below the fanout limit for each new register and the
nearest tie cell of the base for a constant at a rewired pin.

==========================================  ==========  ==========
Layout                                      Base        Timing ECO
==========================================  ==========  ==========
design 2, setup repair margin 0.6 ns        1,523       1,532
design 2, margin 0.3 ns                     1,478       1,455
design 3                                    1,398       1,389
design 3, scan links held to 0.08 ns        1,434       1,424
==========================================  ==========  ==========

The fourth row adds the closing stage's delay cells on scan inputs,
described below. The third design's count before them, by kind:

============================================  ==========  ==========
Cells                                         Base        Timing ECO
============================================  ==========  ==========
cone cells from the patched netlist           905         906
leaf and parent clock buffers                 30 and 4    28 and 3
branch buffers of the core reset              26          26
repair: slew and fanout buffers               153 and 77  150 and 76
repair: remapped gates, hold buffers          8, 6        6, 6
added in all                                  1,209       1,201
removed                                       187         187
resized (closing stage, old drivers)          2           1
moved                                         0           0
added, removed, resized and moved             1,398       1,389
============================================  ==========  ==========

By the ECO's own timing at nominal RC the base has +0.229 ns of setup at
the slow corner and +0.036 ns of hold at the fast one, the timing ECO's
revision +0.279 and +0.034 ns. ``make fix-gate eco-fix-gate`` passed on
both (0 router violations, 0 antennas, 0 wiring faults, 0 untouched nets
rewired), and the four proofs passed: each patched layout EQUIVALENT to the
patched synthesis with ``scan_en`` at 0, and to its release 1.2 database
outside the changed cones, registers paired (``make fix-equiv
eco-fix-equiv fix-equiv-frozen eco-fix-equiv-frozen``).

*Hold on scan links.* ``signoff run ... --only slack,electrical`` on the
third design's layouts failed hold at the fast corner on scan inputs of old
registers: -0.017 ns from ``u_dispatcher.grant_history[102]`` to
``gen_track[15].u_framer.post_job[30]/SCD`` on the base, -0.016 ns into
``gen_track[14].u_framer.end_final/SCD`` on the timing ECO's revision. These
chain links were +0.010 and +0.006 ns in release 1.3. Neither net was
touched. The capture clock of framer 15's interval gate tree arrived 11 ps
later and the launch 17 ps earlier than in release 1.3, on unchanged
connections, from new wires beside the clock nets and the new clock
buffers. The closing stage read the same link at +0.041 ns, so the sign-off
reads such links up to 0.06 ns lower. The closing stage now puts a delay
cell ahead of every scan input of an old register under 0.08 ns of hold at
the fast corner; shift setup on these links stays above 6.6 ns. A first
version compared a path's slack in the timer's own units with the margin
in ns and took all 111 scan inputs under the search limit (1,506 cells);
at 0.065 ns the timing ECO's revision still failed by -0.010 ns on
``gen_track[13].u_framer.post_job[1]/SCD``. At 0.08 ns the stage added 39
delay cells on each revision.

=========================================  =================  ===================
Sign-off ``--only slack,electrical``       abalone_tra-fix    abalone_tra-eco-fix
=========================================  =================  ===================
setup, slow corner                         +0.170 ns          +0.114 ns
hold, fast corner                          +0.024 ns          +0.021 ns
electrical                                 pass               pass
cells added, removed, resized and moved    1,434              1,424
=========================================  =================  ===================

The ECO gates, the scan flush of all 16 chains and the four proofs passed
again on these layouts. The worst setup end of the base is a held path of
release 1.2, as in section 7.
