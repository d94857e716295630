.. ============================================================================
.. synthesis_size.rst
.. Cell count by unit and the engine count
.. ============================================================================

==============================
Synthesis size and engine count
==============================

The planned size is about 96,000 cells, with ``ENGINE_COUNT`` set within 2
to 8 to come nearest to it. The first complete RTL synthesized to 173,891
cells with six engines, 28,236 of them registers, against the plan's 93,000.
The alignment-buffer writer (16,700 cells) and the dispatcher (6,000) held
deep queues of full write words, and each track unit counted 3,357 cells.
Later revisions of these units queue only what the function needs. The
count fell to 122,735, and with the rest of the function added it stood at
139,029 with six engines.

The table below gives the count of each unit at commit bb9d374, from the
synthesis run that keeps the hierarchy (``build/flow/reports/1_synth_units.txt``).

=======================  ==========  ==============
Unit                     Cells       Plan
=======================  ==========  ==============
16 track units           36,061      30,400
2 recovery engines       19,555      13,000
aligner                  11,102      7,000
alignment-buffer writer  7,019       2,500
register ring            5,714       5,000
dispatcher               4,045       1,200
read crossbar            3,423       4,000
16 codeword decoders     2,672       (in track units)
top level                2,149       .
memory wrappers          1,192       1,800
pass-through             266         300
record control           207         .
total                    93,409      93,000
=======================  ==========  ==============

An engine synthesized to about 9,400 cells with six engines, so each engine
removed takes about that much away. With six engines the total was 139,029;
two engines give 93,409 (93,003 in the flat netlist), and three would give
about 102,800. Two is therefore the count nearest 96,000, and it is the
smallest the plan accepts. The budgets of the specification, section 9.1,
hold with two engines: a drop of all 16 tracks runs in eight rounds, and the
bench run ``test=full_drop`` measured 1,018 to 1,264 cycles from the latest
mark to the data set's first word, inside the 1,792-cycle job deadline.

Not checked: the count after scan, port buffers, the clock tree and hold
repair, which the placed design shows as 18,451 scan flops but whose final
cell count waits for the clock-tree and routing stages.
