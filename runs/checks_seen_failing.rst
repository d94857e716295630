.. ============================================================================
.. checks_seen_failing.rst
.. The project's own checks on bad inputs
.. ============================================================================

================================
Own checks seen failing
================================

Each check that the project writes was run once on an input that must fail
it. The table below gives the input and what the check printed.

========================  ==========================================  ==============================================
Check                     Bad input                                   Result
========================  ==========================================  ==============================================
floorplan check           placed DEF with one alignment buffer        exit 1: orientation R270, alignment pairs,
                          turned from N to E                          macro places, halos, macro supplies
floorplan check           commit 16a7df8, whose smaller die put 17    exit 1: ``pin_sides: 17 misplaced, such as
                          pass-through outputs in the south edge's    pass_out_data[116] in the east half of the
                          east half                                   south edge``
four-state run            ``c1_valid`` left unreset in a copy of the  exit 1: ``unknown c1_valid``, BENCH FAIL
                          aligner (``c1_valid <= c1_valid`` in the
                          reset branch)
scan flush                placed netlist with the scan input of flop  chain 7: ``found -1 ... wrong 683``, FAIL,
                          613 of chain 7 tied to another chain's      BENCH FAIL, exit 2; other chains ok
                          flop
scan flush                placed netlist with one link of chain 7     chain 7: ``found 1223`` against 1224, FAIL,
                          skipping a flop                             exit 2
scan flush                chain report giving chain 12 as 1222 flops  chain 12: ``found 1223``, FAIL, exit 2
equivalence proof         placed netlist with the output buffer of    checker exit 1, NOT-EQUIVALENT at
                          ``pass_out_data[5]`` made an inverter       ``pass_out_data[5]``; target fails
equivalence proof         one AND made an OR in a merge               checker exit 2 (no answer) after 462 s;
                                                                      target fails
clock check               first clock-tree trial (DEF of commit       FAIL local_skew at all three corners, FAIL
                          bb9d374)                                    insertion at the slow corner
clock check               placed DEF without a tree                   FAIL tree_clk_core: 0 buffers, 13,573 sinks
                                                                      on the port's net; every corner fails
GDS merge                 DEF copy placing a master that no GDS       exit 1: ``has no layout``
                          holds
GDS merge                 DEF copy with three ``Via2_YX`` deleted     exit 1: ``DEF has 914, GDS has 911``
                          from the GDS
global route overflow     congestion report with a horizontal edge    ``reserve, tracks: 2 1``: the edge over its
                          of capacity 20 and usage 26, and a          tracks counted, the other only as reserve
                          vertical one of 12 and 13
layout gate               copy of the final reports with setup slack  exit 1: ``FAIL negative slack (setup -0.120
                          -0.120 ns and the timer's warning for a     ns ...) not listed``, ``FAIL constraints that
                          false path from a pin that does not exist   match nothing``
                          (``STA-0363 pin ... not found``)
layout gate               the same with the unrouted-net line taken   exit 1: ``a figure is missing or unreadable``
                          out of the summary
ECO gate                  copy of the ECO reports with 1,501 cells    exit 1: ``FAIL negative slack: -0.004 ns``,
                          changed and fast hold at -0.004 ns          ``FAIL cells added, resized or moved: 1501``
ECO gate                  the same with the wiring line taken out of  exit 1: ``a figure is missing or unreadable``
                          the route summary
ECO budgets               ECO constraints with ``det_*`` at 3.1 ns    exit 1 on each
                          in shift, ``pass_in_*`` at 3.4 ns, an
                          added false path, or an unknown command
ECO equivalence           ECO netlist with the drivers of             checker exit 1; target fails
                          ``pass_out_data[0]`` and ``[1]`` swapped
pin order comparison      table with two pass-through pins swapped,   exit 1 on each
                          and one with a gap widened by a track
floorplan check           scratch build with the die set to           exit 2: ``FAIL outline``, ``FAIL utilization:
                          2860.32 x 1988.28 um                        60.41 % ... outside 61 to 63 %``
strict antenna deck       track buffer with 1,000 um of Metal2 on     exit 1: 12 markers, worst ratio 1315, all on
                          ``A_DIN[0]`` and no diode                   that pin
report set                truncated sign-off report, truncated clock  exit 1 on each, naming what is missing
                          summary, the base report given for the ECO
slip and burst bench      slips with the displaced-job rule off and   ``FAIL 1753 wrong clear pairs``, BENCH FAIL
                          ``+exact``
mutant proofs             range-mask mutant on bit 2 instead of 1     checker NOT-EQUIVALENT at ``ram_mask[100]``;
                                                                      target fails
framing case              copy of ``waiting_job`` with only track 2   ``FAIL record A not built as intended``,
``waiting_job``           invalid in interval 7                       ``FAIL track 2's job of record A not waiting
                                                                      at its next sync mark``, BENCH FAIL
framing case              copy of ``waiting_job`` with record B on    ``FAIL record B not built as intended``,
``waiting_job``           track 5 600 bits later                      BENCH FAIL
load bench accounting     writer copy whose entries behind heads may  ``FAIL buffer 0: 2 accesses granted for one
                          take a buffer that a head holds             cycle (forward 0, aligner 0, engines 2)``,
                                                                      BENCH FAIL
load bench accounting     writer copy that leaves passed entries out  ``FAIL buffer 0: enable 0 with 1 accesses
                          of the buffer enables                       granted``, BENCH FAIL
load bench accounting     writer copy that offers each engine's head  ``FAIL buffer 0: engine 1 access 0 119 differs
                          to every buffer                             from its request 1 11e``, BENCH FAIL
load bench accounting     writer copy that lets reads pass            ``FAIL engine 3: request 0 1:13f (job 1)
                                                                      passed its head 0 0:139 (job 1)``, BENCH FAIL
load bench accounting     writer copy that lets an entry pass its     ``FAIL engine 2: request 1 2:12e (job 1)
                          head on the same buffer                     passed its head 0 2:129 (job 1)``, BENCH FAIL
load bench accounting     writer copy whose pass flag ignores the     ``FAIL engine 1: entry behind its head taken
                          heads' claims and turns                     without a credit``, BENCH FAIL
load bench accounting     writer copy that passes a stale second      ``FAIL engine 2 credited for held request 1
                          entry while one request is held             with 1 requests held``, BENCH FAIL
load bench accounting     writer copy that passes an unwritten        ``FAIL credits x1111x, passes xxxx0x, buffer
                          second entry                                enables 1111``, BENCH FAIL
kit cell comparison       copy of the base's merged GDS with one      exit 1: ``FAIL RM_IHPSG13_2P_COLCTRL2 10/0:
                          Metal2 box of ``RM_IHPSG13_2P_COLCTRL2``    1 kit shapes changed, 1 shapes in their
                          made 5 nm wider                             place``; the pin box listed as ``moved``
kit cell comparison       base GDS of the release 1.1 merge, whose    exit 1: ``FAIL RM_IHPSG13_1P_BLDRV 8/2: 1 kit
                          pin box runs from x = 0.005 um, 4 nm in     shapes changed``, ``FAIL 0 moves of the
                          from the kit's                              RM_IHPSG13_1P_BLDRV pin box ... expected
                                                                      exactly one``
GDS merge                 copy of the kit's 1P SRAM GDS with the      exit 1: ``pin box (1,3900;601,4500) on the
                          drawn Metal1 of ``RM_IHPSG13_1P_BLDRV``     grid as (0,3900;600,4500) leaves its drawn
                          moved 5 nm east                             metal``
global route gate         global route of a derivative trial with     exit 1: ``65 gcell edges short of free
                          its front-end strip at 400 um               tracks``; a log without the router's count
                                                                      and 454 edges into the reserve also fails
hand-off level names      derivative's hand-off LEF, whose            exit 1: ``abalone_tra_e6.lef: 2 statements
                          ``FOREIGN`` statement kept the top          renamed, 1 of the old name left``
                          module's name
floorplan check           derivative's placed DEF with the            exit 1: ``pin_sides: 133 misplaced, such as
                          pass-through outputs judged against the     pass_out_data[0] in the east half of the
                          base's west half                            south edge``
record figures bench      expected figures changed by one: backlog    BENCH FAIL: ``backlog_full 6, expected 7`` at
                          full 7 in the skewed stall row, least gap   two engines and ``least_gap 1445, expected
                          1,446 after the six-engine full drop        1446`` at six
========================  ==========================================  ==============================================

The second row was a real fault of the floorplan script, not a planted one.
It was fixed by sending the outputs that do not fit the open centre's share
of the edge to the front-end strip, which is also in the west half.

The load bench rows ran ``+test=same_cycle`` at six engines on scratch
copies of the alignment writer, which were not committed. The clause that
keeps a passing request within its head's job was not seen failing. A copy
without the writer's job comparison passed both load tests, so no run held
a write of an engine's next job, free to go on another buffer, behind a
waiting request of its last job.

The second kit cell comparison row is the merge of release 1.1 itself,
which shrank the pin box inside its old extent and so moved its west edge
by 4 nm. The merge now moves each x edge to the nearest grid line, 1 nm.
