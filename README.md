# Abalone-TRA

Abalone-TRA is a 16-track tape read aligner with backward data recovery for an enterprise tape drive controller, which holds two copies of it, one for each half of its 32-channel head. Each track's detector bits are framed and decoded with a rate-16/17 modulation code. When a track loses sync, a recovery engine decodes its track buffer backward from the next resync mark and merges the result with the forward one. The aligner deskews the tracks and delivers interleaved byte pairs with erasure flags to the C1 decoder. The block also carries the write formatter's 128-bit bus from its north edge to its south edge through two register stages.

The block is one flat level, `abalone_tra`, in IHP SG13G2 at 125 MHz, with 12 SRAM macros (eight two-port track buffers and four single-port alignment buffers). The base has two recovery engines. The timing ECO revision is the base's routed database with new port budgets and the pass-through outputs moved, and the derivative `abalone_tra_e6` is built from the same RTL with six engines on an outline of its own.

<img src="doc/images/layout.png" width="480" alt="Routed layout of the base">

The picture shows the routed base of release 1.1, which release 1.2 kept and on which `abalone_tra-fix` of release 1.3 is patched (written by the `doc-images` target). No picture of a release 1.3 layout has been drawn.

## Status

Release 1.3 is declared at commit b3c4217. It fixes the end of a record after a `c1_ready` stall of more than about four intervals, which in releases 1.0 to 1.2 sent data set 0 and ended the record. The two revisions of the base take the fix as a functional ECO on their routed release 1.2 databases, and the derivative is rebuilt from the patched RTL. The table below gives the layouts of the release and where the chip takes each (*Abalone-TRA integration notes*, section 8).

| Layout | Commit | GDS sha256 | Sign-off | Take it where |
|---|---|---|---|---|
| `abalone_tra-fix` | b3c4217 | `8407599b` | SIGNOFF FAIL, on the ECO size goal alone (3,207 cells against 1,500) | the chip uses the base's budgets (detector inputs 3.1 ns, C1 outputs 3.2 ns) and pass-through pins on the south edge's west half |
| `abalone_tra-eco-fix` | b3c4217 | `c1be18bf` | SIGNOFF FAIL, on the ECO size goal alone (3,212 cells against 1,500) | the chip needs the timing ECO's port budgets (detector inputs 3.85 ns, C1 outputs 4.0 ns) and pass-through pins on the south edge's east half |
| `abalone_tra_e6` | b3c4217 | `eb6549ba` | SIGNOFF PASS | the drive needs six engines, or a signed-off layout with the fixed record end where the derivative's size fits |

The derivative is the only signed-off layout of release 1.3. The two patched revisions pass every other check of their release runs and are handed off unsigned.

Release 1.4 is in progress at the head. It redesigns the record-end patch for size with the same function: the merges hold their interval count at a backlog of 7, presence, finish and overrun read the existing difference, the counters take per-track events one track a cycle, and the cone search keeps old cones by resubstitution. The table below gives its layouts, built and signed off in the working checkout of commit 646621b by whole record runs of the sign-off command (*Sign-off of the base, the ECO revision and the derivative*, section 10). Release 1.4 is not declared, because no clean `make signoff` has run on it yet, and its derivative misses the clock skew target.

| Layout, release 1.4 | ECO cells (at most 1,500) | Setup, slow | Hold, fast | Sign-off | State |
|---|---|---|---|---|---|
| `abalone_tra-fix` | 1,436 | +0.170 ns | +0.024 ns | record run SIGNOFF PASS, 30 passed; release run before the record: 31 passed, failed on the record of release 1.3's figures alone, faults 4 of 4 | waits for a clean `make signoff` |
| `abalone_tra-eco-fix` | 1,424 | +0.114 ns | +0.021 ns | record run SIGNOFF PASS, 30 passed | waits for a clean `make signoff` |
| `abalone_tra_e6` | | +0.122 ns | +0.004 ns | `--only slack,electrical` pass; no release run | fails the project's clock check: skew 0.647 ns at the slow corner against 0.6 ns |

Both patched revisions move no old cell, keep every port, pin, macro, clock-tree cell and flop with its chain order, rewire no untouched net, flush all 16 chains, and prove equal to the patched synthesis and, outside the changed cones, to release 1.2 (*Functional ECO stages, first trials*, section 9). A clean clone of commit b67e070 rebuilt both layouts in `make ci` with the same DEF hashes (`ad0eb891` and `5c27ffeb`) and the derivative's GDS (`960d32ca`); CI passed 27 of 27 steps in about 30 minutes. The stall limit bench holds 13,348 cycles and loses 16 interval ends at 13,349, as the specification states (*Testbench of release 1.3*, section 6). Releases 1.0 to 1.3, their runs and their figures are in the *Abalone-TRA release record*.

## Targets and results

The figures below come from one clean `make signoff` on a clone of commit 3b3bc64, whose three layouts carry the same DEF and GDS hashes as those of commit b3c4217 (*Sign-off of the base, the ECO revision and the derivative*, section 9). Figures of the sign-off checks are from its release runs, and the report sets of those runs are in `runs/reports_1_3/`. A row that names another run took it on the same layouts.

| Figure | Target | `abalone_tra-fix` | `abalone_tra-eco-fix` | `abalone_tra_e6` | Run |
|---|---|---|---|---|---|
| Sign-off, release run | SIGNOFF PASS | SIGNOFF FAIL on the ECO size goal alone, 30 passed, faults 4 of 4 | SIGNOFF FAIL on the ECO size goal alone, 29 passed, no fault listed | SIGNOFF PASS, 30 passed, faults 4 of 4, record 24 of 24 | `make signoff` |
| Setup, func, slow corner, 5% OCV, 230 ps | 8 ns, slack >= 0 | +0.118 ns | +0.154 ns | +0.132 ns | sign-off `slack` |
| Setup, shift, slow corner | slack >= 0 | +0.420 ns | +0.466 ns | +1.158 ns | sign-off `slack`, report sets |
| Hold, 50 ps, fast corner | slack >= 0 | +0.010 ns | +0.006 ns | +0.086 ns | sign-off `slack` |
| Power, sign-off workload, typical corner | at most 98.6 mW from release 1.1 | 73.06 mW | 73.90 mW | 73.45 mW | sign-off `power` |
| Power, full drop, own script | compared between releases | 61.6 mW | 62.4 mW | | `make fix-activity-power`, `eco-fix-activity-power` at commit 84272ca (*Power breakdown*, section 7) |
| Static IR drop | 3% per rail | 0.1095% VDD, 0.0732% VSS | 0.0948% VDD, 0.0575% VSS | 0.1616% VDD, 0.0681% VSS | sign-off `ir`, report sets |
| Clock insertion, skew, slow corner | at most 3.0 ns, 0.6 ns | 2.618, 0.426 ns | 2.618, 0.423 ns | 2.692, 0.330 ns | `make fix-clock-check`, `eco-fix-clock-check`, `e6-clock-check`, report sets |
| Macro clock local skew, slow corner | 0.2 ns | 0.186 ns | 0.195 ns | 0.113 ns | the same clock checks |
| Router violations, antennas, wiring faults | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | `make fix-gate`, `eco-fix-gate` (*Functional ECO stages, first trials*, section 7), the derivative's layout gate |
| ECO size | at most 1,500 cells added, removed, resized or moved | 3,207 (listed) | 3,212 (listed) | | sign-off `goals`, ECO gate (the same record, sections 7 and 8) |
| Untouched nets rewired | none | 0 | 0 | | ECO gate (the same record, section 7) |
| Ports, pins, outline and clock tree of release 1.2 | kept, but for the record end's new registers and clock buffers | pass | pass | not applicable | sign-off `frozen` |
| DRC, LVS | clean, no waiver | pass (main rules) | pass (main rules) | pass (main rules) | sign-off `drc`, `lvs` |
| Kit DRC with extra rules | clean | 4 markers of M2.c1 on 272 rules, all in the kit's two-port SRAM cell (9,221 s) | not run | the same 4 markers (13,473 s) | extra deck on the final GDS (*Kit DRC rules beyond the main deck*, section 8) |
| Strict antenna deck | | 0 markers (2,318 s) | 0 markers (2,165 s) | 0 markers (4,969 s) | `checks/antenna_strict.py` on the final GDS (*Antennas at the macros: strict deck*) |
| Scan, 16 chains | flushed | flushed, old order kept | flushed, old order kept | flushed | `make fix-scan-flush`, `eco-fix-scan-flush`, `e6-scan-flush` |
| Equivalence | final netlist equal to the RTL | EQUIVALENT to the patched synthesis (registers free) and to release 1.2 outside the changed cones | EQUIVALENT, EQUIVALENT | sign-off `equiv` and `rtl` pass | `make fix-equiv`, `fix-equiv-frozen` and their `eco-fix-` pairs (*Functional ECO stages, first trials*, section 7) |
| Mutants caught | bar of the configuration | 27 of 30, 15 of 20 in control logic | 27 of 30, 15 of 20 in control logic | 26 of 30, 16 of 20 in control logic | sign-off `mutants`, the derivative's from its record run (the same record, section 8.1) |
| Throughput at C1 | 1,875 byte pairs per 1,000 cycles | 1,875 | 1,875 | 1,875 | sign-off `bench`, record runs (`runs/signoff.csv`) |
| Cells, synthesized | about 96,000; derivative about 138,000, corrected to 161,000 | 94,121 | 94,121 | 162,393 | sign-off `size`, record runs (`runs/signoff.csv`) |
| Die area | release 1.2's outline; derivative at most 7,035,000 um2 | 5,534,420 um2 | 5,534,420 um2 | 7,034,490 um2 | sign-off `goals` |
| Recovery latency, six jobs posted in one cycle | at most 11 cycles | | | 11 cycles worst | `make e6-same-cycle-bench` in the CI run of commit 340fc18 |
| Full drop, every mark displaced | derivative: last job 468, first word 568 cycles | | | last job 468, first word 486 cycles | `make e6-full-drop-bench` in the same CI run |
| Hand-off views | | written | written | written | `make fix-handoff`, `eco-fix-handoff`, `e6-handoff` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off and is configured in `signoff/` for each layout. A layout is signed off only by SIGNOFF PASS. The synthesis, the router and the simulator, the equivalence checker and the proof tools for surviving mutants are named, with their versions and the step that each runs, in *Abalone-TRA build tools*, and every invocation of them lives in `tools/` beside that document. OpenROAD draws the pictures and runs the floorplan and clock-tree checks, and KLayout's Python module runs the GDS merge and the strict antenna and extra DRC decks. The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`) and the flow platform from `$FLOW_HOME` (default `/opt/orfs/flow`). Make, Python 3, Z3, sha256sum, flock and tclsh are needed too.

## Building and testing

The test command is

    make ci

which runs, in `checks/ci.sh`, the sign-off command's function checks, the project's own benches and mutant runs, the base from synthesis to GDS with its floorplan, layout, clock-tree, scan and equivalence checks, the timing ECO with its gate and proof, the derivative's benches, stall limit runs and layout, and the functional ECO of both revisions with their gates, scan flushes and proofs. `.ci/run` installs missing packages, finds or installs KLayout's Python module and then calls `make ci`. Stages rerun only when the content of their inputs changes, and every result goes to `build/`.

The sign-off of release 1.3 is

    make signoff

which builds the base and the timing ECO of release 1.2, the two patched revisions and the derivative of the head and their views, runs every own check, then the sign-off command's release run of each layout of release 1.3 and their report sets. It fails unless every part passes and all three verdicts are SIGNOFF PASS. `make signoff SIGNOFF_FLAGS=--record` makes record runs in place of release runs. The clean run took 4 h 17 min, and the derivative's release run peaked at 45 GB of the machine's 47 GB, so it should not run beside other large jobs (*Sign-off of the base, the ECO revision and the derivative*, section 9). The table below gives the commands for single layouts. Each builds what it needs from a clean checkout.

| Command | Builds |
|---|---|
| `make final gds` | base of release 1.2 to GDS, in `build/flow` |
| `make eco` | timing ECO revision on the routed base, in `build/eco` |
| `make release-databases` | both release 1.2 databases, checked against their recorded DEF hashes |
| `make -j2 fix-layout eco-fix-layout` | functional ECO of release 1.3 on both, in `build/fix` and `build/eco-fix` |
| `make e6-final e6-gds` | derivative from the patched copy, in `build/e6` |
| `make fix-handoff eco-fix-handoff e6-handoff` | hand-off views of the three layouts of release 1.3 |

The make targets are listed in the *Abalone-TRA release record*, section 6.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | track format, code, framing, recovery, merge, output, resets, budgets |
| `doc/interface.rst` | ports, ring protocol, registers, outcomes where requests meet |
| `doc/physical_design.rst` | floorplan, power grid, scan, clocks, routing and the ECO revision |
| `doc/integration.rst` | clocks, port budgets, power, pins, views, and which layout the chip takes |
| `doc/design_review.rst` | review findings and what covers them |
| `runs/release_record.rst` | releases 1.0 to 1.3 with their runs and figures, make targets |
| `runs/README.rst` | table of runs and records |
| `runs/reports_1_3/` | report sets of release 1.3's three layouts from their release runs |
| `tools/README.rst` | tool versions and the tool of each step |

## Open items

`tb/pending` is empty, and `signoff/pending` holds the items of release 1.3 that a release run cannot leave open.

- Release 1.3's ECO of `abalone_tra-fix` and `abalone_tra-eco-fix` changes 3,207 and 3,212 cells against 1,500, so neither is signed off at b3c4217. The redesigned patch of release 1.4 changes 1,436 and 1,424 cells by the sign-off's count (*Functional ECO stages, first trials*, section 9), but release 1.4 has had no clean `make signoff` yet.
- The proofs against the patched synthesis free the registers, because that synthesis drops two alignment-writer registers that the layouts keep.
- The bench mutant of survivor 102 survives the rebuilt `waiting_job` case on the patched RTL. Its proof is split in two: the framer part is proved, and the whole-block guard that no waiting job meets a sync-mark load is undecided at 3,000 s with two and six engines (*Surviving mutant proofs*, section 8).
- The closing stage times the slow corner on its own extraction with 1.12 times its capacitance, not on the sign-off's parasitics. The sign-off read scan links between old registers up to 0.06 ns below it, so the stage puts a delay cell ahead of each such scan input under 0.08 ns (39 on each revision). Release 1.4's sign-off hold margins are +0.024 and +0.021 ns.
- The rebuilt derivative of release 1.4 passes the sign-off's slack and electrical checks (+0.122 ns setup, +0.004 ns hold in shift at the fast corner), but fails the project's clock check at the slow corner: skew 0.647 ns against 0.6 ns, from about 1,400 sinks of the alignment writer and alignment buffers 2 and 3 behind a branch that runs out to the aligner's clock gates and back (the tree builder's estimate was 0.135 ns). It is not delivered, and release 1.3's derivative stays the signed-off one. Its release run was not made.
- The reference model loses an interval end that follows a data set end by 4 cycles or less, earlier than the design, so the stall limit bench places the specified loss itself (*Testbench of release 1.3*, section 6.3). The model is locked.
- The one clean `make signoff` of release 1.3 ran at commit 3b3bc64. Four of its own targets failed in the make file and were mended and rerun at b3c4217, where no second clean run was made.
- Release 1.2's derivative caught 24 of 30 mutants against its bar of 26, and the sign-off counts no bench but the locked one at a release. The project's benches kill survivors 4, 22, 26, 31 and 91 from reset (`make mutant-benches`), and 7 only delays reads (reasoning only).
- The sign-off command cannot hold the timing ECO's port budgets in `func`, where the locked entries for `det_*` and `c1_*` match first and bind. `make eco-budgets` fails unless both modes carry 3.85 ns at `det_*`, 4.0 ns at the C1 outputs and 3.2 ns at `c1_ready`.
- The base's mutant check passes its bars (28 of 30, 15 of 20 in control logic). Mutant 102 is killed from reset by the `waiting_job` case, which showed the early record end that release 1.3 fixes.
- A full drop with every mark displaced ends its last job 1,314 cycles after the latest mark in the base, against the nominal 1,248, within the 1,792-cycle deadline. The derivative's 468 cycles meet the target with no margin. With the previous data set held by `c1_ready` its last job ends at 756 cycles.
- The clock gates leave each register's own load condition beneath a gate whose enable covers it, which is where four of the base's survivors come from.
- On the reference model, 11.6% of bursts of 17 to 400 bits and 7.3% of bursts followed by a slip leave a wrong pair with a clear flag. These figures were not measured on the RTL.
- The job deadline is reached only by the engine cases bench, never by the top-level bench.
- Overrun rows, and jobs in data sets held past the overrun allowance, are checked only as correct or erased.
- Tracks count intervals modulo 8, so skew is limited to 128 cycles.
- Global routing leaves gcell edges in their reserve (70 in the base, 111 in the derivative), each with free tracks, and detailed routing is clean. The flow's own estimate is a lower bound and flags 9 of the derivative's.
- The kit's extra DRC deck finds 4 markers of M2.c1 in the kit's cell `RM_IHPSG13_2P_ROWDEC7`, left as drawn. It was not run on release 1.2's GDS, on any GDS of `abalone_tra-eco-fix`, nor on release 1.4's layouts. The strict antenna deck was not run on release 1.4's layouts. No metal fill is drawn.
- The hand-off SPEF uses the one nominal rule set at every corner, and the Liberty views leave out exceptions with `-through` or `-to`.
- Macro inputs behind hold buffers and the 20 macro clock pins carry no diode. The strict antenna deck was not run on release 1.2's ECO GDS.
- The static drop feeds each rail along its TopMetal1 pins and leaves out the chip's drop above them.
- The sign-off `rtl` check proves 18,542 of the base's 18,555 registers' next states and settles the rest by random runs. In the derivative it settles 14 of 80,939 compare points on 20,000 random cycles in release 1.2, and 19 of 81,305 in release 1.3. The project's proofs hold `scan_en` at 0.
- The flow closes setup at the extraction's nominal capacitance, while the sign-off's slow corner reads 12% more, and repairs to a data slew of 0.8 ns. The derivative's repair aims 0.15 ns over the flow's slack, because its grant paths lost 0.13 ns between the flow and the sign-off.
- Repair puts repeaters between the reset tree's levels, so the base's worst recovery slack is +1.24 ns against +1.6 ns in release 1.0. Holding those nets gave +3.79 ns but moved the clock tree off the 0.2 ns macro local skew (*Placement: core reset tree*).
- On release 1.0's base, the timing ECO's held route cost the old worst path 20 ps more than a free route, through coupling to the ECO's new wires.
- The own power script reads the flip-flops at about two thirds of the sign-off's power, because the two timers read the Liberty power tables differently, so its figures are used only to compare runs (*Power: own script against the sign-off*).
- The simulator warns that four always blocks drive the track writer's `partial` word. Each drives its own quarter.
