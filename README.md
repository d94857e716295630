# Abalone-TRA

Abalone-TRA is a 16-track tape read aligner with backward data recovery for an enterprise tape drive controller, which holds two copies of it, one for each half of its 32-channel head. Each track's detector bits are framed and decoded with a rate-16/17 modulation code. When a track loses sync, a recovery engine decodes its track buffer backward from the next resync mark and merges the result with the forward one. The aligner deskews the tracks and delivers interleaved byte pairs with erasure flags to the C1 decoder. The block also carries the write formatter's 128-bit bus from its north edge to its south edge through two register stages.

The block is one flat level, `abalone_tra`, in IHP SG13G2 at 125 MHz, with 12 SRAM macros (eight two-port track buffers and four single-port alignment buffers). The base has two recovery engines. `rtl/` holds the frozen RTL of release 1.2, and the RTL of the head is that RTL with the patch `eco/record_end_rtl.patch`. The head's base, `abalone_tra-fix`, is laid out anew from it on release 1.2's outline, pins and floorplan. Its timing ECO revision, `abalone_tra-eco-fix`, is that routed database with new port budgets and the pass-through outputs moved, and the derivative `abalone_tra_e6` is built from the same RTL with six engines on an outline of its own.

<img src="doc/images/layout_fix.png" width="480" alt="Routed layout of abalone_tra-fix">

The picture shows the routed `abalone_tra-fix` of the table below (written by `make fix-doc-images`).

## Status

Release 1.4 is declared at commit b5b06ea. One clean `make signoff` in a clone of that commit rebuilt the three layouts below and ran every own check and the sign-off command's release run of each (*Sign-off of the base, the ECO revision and the derivative*, section 12). It ended "not signed off" on three items, all listed: two own checks of survivor 102 (its mutant runs and its undecided proofs) and the derivative's release run. Both revisions of the base pass their release runs with SIGNOFF PASS. The derivative's release run fails the mutant bar alone, because a release run counts only the locked top-level testbench, which catches 25 of 30 of the derivative's drawn mutants against 26. With the derivative cases bench as an extra bench, a sign-off mutant run catches 29 of 30 and 17 of 20. Three attempts at the release figure have missed it, so it stays listed (*Mutant bench runs*, section 7), and a chip that needs six engines takes the derivative unsigned or release 1.3's signed-off derivative without the six mends.

Release 1.4 keeps release 1.3's record end after a long `c1_ready` stall and mends six defects of its RTL: the merge's interval state after a missed mark, a loss counted after a track ends, the stall limit at skews up to 128 cycles, displaced jobs at high `H`, a leading track's missed closing mark, and sync marks lost from `SYNC_WAITING` (*Release 1.4: six defects of the patched RTL*). The mends change far more than the 1,500 cells that an ECO on release 1.2's routed databases may change, so the base is laid out anew from the patched RTL, and the timing ECO runs on that layout. The functional ECO's scripts (`eco/cones.py`, `eco/fix_*.tcl`, `eco/cut_cones.py`, `eco/cone_shares.py`, `eco/scan_chains.py`, `tools/fix_equiv.mk`) stay in the tree outside the build and CI, and run at commit 29aadd4 (`make fix-layout eco-fix-layout`).

| Layout | Built by | GDS sha256 | Release run |
|---|---|---|---|
| `abalone_tra-fix` | `make fix-final fix-gds` | `534078e9` | SIGNOFF PASS, 30 passed |
| `abalone_tra-eco-fix` | `make fix-eco` | `a61a6156` | SIGNOFF PASS, 31 passed |
| `abalone_tra_e6` | `make e6-final e6-gds` | `08a4b4ad` | SIGNOFF FAIL on the mutant bar alone (25 of 30 by the locked bench against 26), 29 passed; listed |

Commits after b5b06ea change documents only. `.ci/run` on a clean clone of b5b06ea with an empty home passed 37 of 37 steps in about 35 minutes and rebuilt the three layouts with the GDS hashes above.

## Targets and results

The figures below are those of the release runs and own checks of that `make signoff`, unless the run column names another.

| Figure | Target | `abalone_tra-fix` | `abalone_tra-eco-fix` | `abalone_tra_e6` | Run |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | release run PASS, 30 passed | release run PASS, 31 passed | release run FAIL on mutants alone, 29 passed (listed) | sign-off release runs |
| Setup, func, slow corner, 5% OCV, 230 ps | 8 ns, slack >= 0 | +0.217 ns | +0.220 ns | +0.063 ns | sign-off `slack` |
| Setup, shift, slow corner | slack >= 0 | +2.433 ns | +2.433 ns | +1.183 ns | sign-off `slack` |
| Hold, 50 ps, fast corner | slack >= 0 | +0.064 ns | +0.064 ns | +0.060 ns | sign-off `slack` |
| Power, sign-off workload, typical corner | at most 98.6 mW from release 1.1 | 71.55 mW | 72.32 mW | 71.74 mW | sign-off `power` |
| Static IR drop, worst rail | 3% | 0.123% | 0.120% | 0.090% | sign-off `ir` |
| Clock insertion, skew, slow corner | at most 3.0 ns, 0.6 ns | 2.568, 0.251 ns | 2.570, 0.252 ns | 2.534, 0.380 ns | `make fix-clock-check`, `fix-eco-clock-check`, `e6-clock-check` |
| Macro clock local skew, slow corner | 0.2 ns | 0.140 ns | 0.140 ns | 0.156 ns | the same clock checks |
| Router violations, antennas, wiring faults | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | layout gate, `make fix-eco-gate` |
| ECO size | at most 1,500 cells added, resized or moved | | 195 added | | sign-off `goals`, ECO gate |
| Untouched nets rewired by the ECO | none | | 0 | | ECO gate |
| DRC, LVS | clean, no waiver | pass | pass | pass | sign-off `drc`, `lvs` |
| Kit DRC with extra rules | clean | 4 markers of M2.c1 inside the kit's SRAM cell | the same 4 markers | not run | `checks/drc_extra.py --deck extra` |
| Strict antenna deck | no marker over 1.1 times its limit | 0 markers | 0 markers | 0 markers | `checks/antenna_strict.py` |
| Scan, 16 chains | flushed | flushed | flushed | flushed | `make fix-scan-flush`, `fix-eco-scan-flush`, `e6-scan-flush` |
| Equivalence | final netlist equal to the RTL | EQUIVALENT | EQUIVALENT to `abalone_tra-fix` | sign-off `equiv`, `rtl` | `make fix-equiv`, `fix-eco-equiv`, sign-off |
| Planted faults caught | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | sign-off `faults` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30, 14 of 20 | 27 of 30, 14 of 20 | 25 of 30 (locked bench), 16 of 20; 29 and 17 with the extra bench | sign-off `mutants` |
| Throughput at C1 | 1,875 byte pairs per 1,000 cycles | 1,875 | 1,875 | 1,875 | sign-off `bench` |
| Cells, synthesized | about 96,000; derivative about 161,000 | 94,199 | as `abalone_tra-fix` | 159,766 | sign-off `size` |
| Die area | release 1.2's outline; derivative at most 7,035,000 um2 | 5,534,417 um2 | 5,534,417 um2 | 7,034,490 um2 | sign-off `placement` |
| Stall held in full, 12 intervals | 13,189 cycles at any skew up to 128 cycles | 13,359 at zero skew; 13,189 at seven skews | | the same | `make fix-`/`e6-stall-limit-bench`, `stall-skew-bench` |
| Least gap between records, no loss | as the specification, section 3.6, states | 985 cycles | | 985 cycles | `make fix-`/`e6-record-figures-bench` |
| Displaced jobs at H = W, first word | 1,348 (two engines), 568 (six) cycles | 1,293 | | 477 | `make fix-`/`e6-displaced-jobs-bench` |
| Recovery latency, six jobs posted in one cycle | at most 11 cycles | | | 11 | `make e6-same-cycle-bench` |
| Full drop, every mark displaced | six engines: last job 468, first word 568 cycles | last job 1,285 (1,248 listed miss) | | 466, 483 | `make fix-`/`e6-full-drop-bench` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off and is configured in `signoff/` for each layout. A layout is signed off only by SIGNOFF PASS. The synthesis, the router and the simulator, the equivalence checker and the proof tools for surviving mutants are named, with their versions and the step that each runs, in *Abalone-TRA build tools*, and every invocation of them lives in `tools/` beside that document. OpenROAD draws the pictures and runs the floorplan and clock-tree checks, and KLayout's Python module runs the GDS merge and the strict antenna and extra DRC decks. The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`) and the flow platform from `$FLOW_HOME` (default `/opt/orfs/flow`). Make, Python 3, Z3, sha256sum, flock and tclsh are needed too.

## Building and testing

The test command is

    make ci

which runs, in `checks/ci.sh`, the sign-off command's function checks, the project's own benches and mutant runs, release 1.2's base from synthesis to GDS with its floorplan, layout, clock-tree, scan and equivalence checks and its timing ECO with gate and proof, the patched base from synthesis to GDS with the same checks and its timing ECO, and the derivative's benches and layout, with the record, stall, stall-at-skew and displaced-job benches at two and six engines. `.ci/run` installs missing packages, finds or installs KLayout's Python module and then calls `make ci`. Stages rerun only when the content of their inputs changes, and every result goes to `build/`.

The sign-off of release 1.4 is

    make signoff

which builds the patched base, its timing ECO and the derivative and their views, runs every own check, then the sign-off command's release run of each of the three layouts and their report sets. It fails unless every part passes and all three verdicts are SIGNOFF PASS. `make signoff SIGNOFF_FLAGS=--record` makes record runs in place of release runs. A whole run of the derivative peaks at about 45 GB of the machine's 47 GB, so it should not run beside other large jobs. The table below gives the commands for single layouts. Each builds what it needs from a clean checkout.

| Command | Builds |
|---|---|
| `make fix-final fix-gds` | the patched base to GDS, in `build/fix` |
| `make fix-eco` | its timing ECO, in `build/eco-fix` |
| `make e6-final e6-gds` | the derivative, in `build/e6` |
| `make final gds`, `make eco` | release 1.2's base and timing ECO, in `build/flow` and `build/eco` |
| `make release-databases` | both release 1.2 databases, checked against their recorded DEF hashes |
| `make fix-handoff fix-eco-handoff e6-handoff` | hand-off views of the three layouts |

Any target of the base runs on the patched copy as `fix-TARGET` and on the derivative as `e6-TARGET`. The make targets are listed in the *Abalone-TRA release record*, section 6.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | track format, code, framing, recovery, merge, output, resets, budgets |
| `doc/interface.rst` | ports, ring protocol, registers, outcomes where requests meet |
| `doc/physical_design.rst` | floorplan, power grid, scan, clocks, routing, the ECO revision, the patched base and the derivative |
| `doc/integration.rst` | clocks, port budgets, power, pins, views, and which layout the chip takes |
| `doc/design_review.rst` | review findings and what covers them |
| `runs/rtl_defects_1_4.rst` | release 1.4's six defects, their mends and benches |
| `runs/release_record.rst` | releases 1.0 to 1.4 with their runs, figures of releases 1.0 to 1.3, make targets |
| `runs/signoff_release.rst` | sign-off runs of every release, release 1.4's in section 12 |
| `runs/README.rst` | table of runs and records |
| `runs/reports_1_4/` | report sets of release 1.4's three layouts from their release runs |
| `tools/README.rst` | tool versions and the tool of each step |

## Open items

`tb/pending` is empty, and `signoff/pending` holds the items that a release run cannot leave open.

- The derivative's release run fails the mutant bar alone: 25 of 30 caught by the locked testbench against 26 (survivors 6, 11, 27, 30, 31). The derivative cases bench catches 6, 11, 30 and 31 through the ports and counts in the sign-off's mutant check as an extra bench (29 of 30, 17 of 20), but not at a release. Survivor 27 changes only which port of a track buffer a job takes and rests on reasoning. Listed in `signoff/pending` after three attempts.
- Survivor 102 of the patched copy's mutant runs passes the `waiting_job` case, and its whole-block proof is undecided at 3,000 s with two and six engines (*Surviving mutant proofs*, section 8). In the release `make signoff` the two guard proofs were stopped by hand, since they had just run to that limit. Survivors of the base's draw on the changed RTL (8, 11, 33, 92, 93, 94, 102, 108, 109) have no new bench; that check passes its bars.
- The 992-cycle bound of a data set at any skew, on which the stall limits rest, is measured over 250 skew vectors without losses or jobs, not proved.
- A track whose record ends at a missed mark may have rows of data set `N - 2` sent erased when `c1_ready` is held for more than about 100 cycles across the miss.
- With the reset loss settings and a one-bit deletion in codeword 0, the design erased 1 to 3 codewords above a small `D` that the reference model sends clear. Seen in a probe, not followed further.
- The base's full drop ends its last job 1,285 cycles after the latest mark, against the rounds' 1,248 (`make fix-full-drop-bench` fails), within the 1,792-cycle deadline.
- The reference model loses an interval end that follows a data set end by 4 cycles or less, and takes a leading track's missed closing mark as an ordinary miss, so the stall limit and record case benches place those outcomes themselves. The model is locked.
- The kit's extra DRC deck finds 4 markers of rule M2.c1 inside the kit's two-port SRAM cell on both revisions of the base, left as drawn; it was not run on the derivative's GDS.
- The sign-off command cannot hold the timing ECO's port budgets in `func`, where the locked entries for `det_*` and `c1_*` match first and bind. `make eco-budgets` fails unless both modes carry 3.85 ns at `det_*`, 4.0 ns at the C1 outputs and 3.2 ns at `c1_ready`.
- On the reference model, 11.6% of bursts of 17 to 400 bits and 7.3% of bursts followed by a slip leave a wrong pair with a clear flag. These figures were not measured on the RTL.
- The job deadline is reached only by the engine cases bench, never by the top-level bench. Overrun rows are checked only as correct or erased. Tracks count intervals modulo 8, so skew is limited to 128 cycles.
- The flow closes setup at the extraction's nominal capacitance, while the sign-off's slow corner reads 12% more. The derivative's final repair aims 0.5 ns over the flow's slack.
- The hand-off SPEF uses the one nominal rule set at every corner, and the Liberty views leave out exceptions with `-through` or `-to`. Macro inputs behind hold buffers and the 20 macro clock pins carry no diode. The static drop feeds each rail along its TopMetal1 pins and leaves out the chip's drop above them. No metal fill is drawn.
- The own power script reads the flip-flops at about two thirds of the sign-off's power, so its figures are used only to compare runs (*Power: own script against the sign-off*).
- The simulator warns that four always blocks drive the track writer's `partial` word. Each drives its own quarter.
