# Abalone-TRA

Abalone-TRA is a 16-track tape read aligner with backward data recovery for
an enterprise tape drive controller, which carries two copies, one for each
half of its 32-channel head. Each track's detector bits are framed and
decoded with a rate-16/17 modulation code. When a track loses sync, a
recovery engine decodes its track buffer backward from the next resync mark
and merges the result with the forward one. The aligner deskews the tracks
and delivers interleaved byte pairs with erasure flags to the C1 decoder.
The block also carries the write formatter's 128-bit bus from its north edge
to its south edge through two register stages. It is one flat level,
`abalone_tra`, in IHP SG13G2 at 125 MHz, with 12 SRAM macros, delivered in
two revisions: the base at RTL freeze, and a timing ECO on the base's routed
database with new port budgets and the pass-through outputs moved. A
derivative with six recovery engines, `abalone_tra_e6`, is built from the
same RTL on an outline of its own.

![Floorplan](doc/images/floorplan.png)

The picture shows the placed base of release 1.1 (written by
`flow/floorplan_picture.tcl`): track-buffer pairs in the west column and the
south-east corner, alignment buffers in the east middle, the placement
density, the pin groups on their edges, and the pass-through bus from the
north edge to the south edge. The full routed layout is in
`doc/images/layout.png`. The six-engine derivative's floorplan, its global
route congestion map and its routed layout are in
`doc/images/floorplan_e6.png`, `congestion_e6.png` and `layout_e6.png`.

## Status

Release 1.3 is commit b3c4217; later commits add documents and records
only. It signs off the six-engine derivative, and hands off the two patched
revisions with the ECO size and one bench mutant open (below). It fixes the record end
(`doc/specification.rst`, sections 3.5, 3.6 and 7.3): after a `c1_ready`
stall of more than about four intervals, releases 1.0 to 1.2 sent data set
0 and ended the record. `rtl/` and `tb/` stay as released, and the change
is two patches in `eco/` that `make fix-source` applies to a copy in
`build/fix-src`. The base (`abalone_tra-fix`) and the timing ECO's revision
(`abalone_tra-eco-fix`) take it as a functional ECO on their routed release
1.2 databases, which `make release-databases` rebuilds with their recorded
DEF hashes, and the derivative is rebuilt from the copy. The stages are in
`eco/` (patch, repair, route, a closing stage on the routed and extracted
layout, a second route of the nets that it changed, final views) and their
runs in `runs/functional_eco_method.rst`, sections 5 to 7. The patched
bench passes its 12 runs on the patched RTL and fails on release 1.2's
(`runs/bench_release_1_3.rst`). The cells that the flow adds to the
derivative after synthesis are counted by kind in
`runs/cell_growth_e6.rst`.

The figures of release 1.3 below come from runs of the working checkout of
commit ec742ca, whose layouts (DEF sha256 `588b723f` for `abalone_tra-fix`,
`656f717d` for `abalone_tra-eco-fix`, GDS `eb6549ba` for the derivative)
later commits leave unchanged; `runs/functional_eco_method.rst`, section 7,
and `runs/signoff_release.rst`, section 8, record them. A clone of commit
3b3bc64 then ran one clean `make signoff` (`runs/signoff_release.rst`,
section 9): it rebuilt the same layouts (the DEF and GDS hashes above, and GDS
`8407599b` and `c1be18bf` of the patched revisions), and the release runs gave SIGNOFF
PASS for the derivative (30 passed, faults 4 of 4) and SIGNOFF FAIL for
both patched revisions on the ECO size goal alone (30 and 29 passed). Four
of its own targets failed in the make file itself (the patched revisions'
activity power, and report sets asked for release 1.2's revisions in place
of release 1.3's) and pass at commit b3c4217 on the same layouts; the bench mutants of the patched copy fail on survivor 102, as
listed. The report sets of the three release runs are in
`runs/reports_1_3/`.

| Target | `abalone_tra-fix` | `abalone_tra-eco-fix` | derivative | Source |
|---|---|---|---|---|
| Setup, slow corner, func | +0.118 ns (sign-off); +0.245 ns by the ECO's own timing at nominal RC | +0.154 ns (sign-off); +0.246 ns own | +0.132 ns (sign-off) | sign-off `slack` (`--record` runs), `make fix-gate`, `eco-fix-gate` |
| Hold, fast corner | +0.010 ns (sign-off) | +0.006 ns (sign-off) | +0.086 ns (sign-off) | as above |
| Router violations, antennas, wiring faults | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | ECO gate, layout gate |
| ECO size, at most 1,500 | 3,207 (listed) | 3,212 (listed) | | ECO gate, sign-off `goals` |
| Untouched nets rewired | 0 | 0 | | ECO gate |
| Clock: insertion, skew, macro local skew (slow) | 2.618, 0.426, 0.186 ns | 2.618, 0.423, 0.195 ns | 2.692, 0.330, 0.113 ns | `make fix-clock-check`, `eco-fix-clock-check`, `e6-clock-check` |
| Scan, 16 chains | flushed, order kept | flushed, order kept | flushed | `make fix-scan-flush`, `eco-fix-scan-flush`, `e6-scan-flush` |
| Proof against the patched synthesis | EQUIVALENT (registers free, after the settling ticks) | EQUIVALENT | sign-off `equiv` and `rtl` pass | `make fix-equiv`, `eco-fix-equiv` |
| Proof against release 1.2 outside the changed cones | EQUIVALENT (registers paired) | EQUIVALENT | | `make fix-equiv-frozen`, `eco-fix-equiv-frozen` |
| Strict antenna deck | 0 markers (2,318 s) | 0 markers (2,165 s) | 0 markers (4,969 s) | `checks/antenna_strict.py` |
| Kit DRC, extra deck | 4 markers of M2.c1 on 272 rules, all in the kit's 2P SRAM cell (9,221 s) | not run | the same 4 markers (13,473 s) | `checks/drc_extra.py --deck extra`, `runs/drc_extra_rules.rst`, section 8 |
| Derivative benches: latency with six jobs posted in one cycle (at most 11), full drop with every mark displaced (last job 468, first word 568) | | | 11 cycles worst; 468 and 486 cycles | `make e6-same-cycle-bench`, `e6-full-drop-bench` (CI run of commit 340fc18) |
| Hand-off views | written | written | written | `make fix-handoff`, `eco-fix-handoff`, `e6-handoff`; report sets in `runs/reports_1_3/` |
| Sign-off | `--record`: SIGNOFF OPEN, 29 passed, open on the ECO size goal alone (listed); `--release` in `make signoff`: SIGNOFF FAIL on that goal alone, 30 passed, faults 4 of 4 | `--record`: SIGNOFF OPEN, 29 passed, open on the ECO size goal alone (listed); `--release` in `make signoff`: SIGNOFF FAIL on that goal alone, 29 passed (the configuration lists no fault) | `--record`: SIGNOFF PASS, 29 passed (mutants 26 of 30, 16 of 20 in control logic); `--release` (commit 60542f1): SIGNOFF PASS, 31 passed, faults 4 of 4, record 24 of 24; a first release run had caught 0 of 4 faults, which reached `rtl/` but not the patched copy that the derivative reads, until the configuration laid the copy anew after each fault; `--release` in `make signoff`: SIGNOFF PASS, 30 passed (lock not applicable outside the project folder), faults 4 of 4, record 24 of 24 | `signoff/pending`, `runs/signoff.csv`, `runs/signoff_release.rst`, section 9 |

Release 1.3 signs off the derivative, by the release run of one clean
`make signoff`; `abalone_tra-fix` and `abalone_tra-eco-fix` are not signed
off. What stays open is listed in `signoff/pending` and at the end of this
file.

Release 1.2 adds the six-engine derivative `abalone_tra_e6`, built from the
same RTL with the engine count defined as 6 at build time (`make
VARIANT=e6`, `designs/abalone_tra_e6.json`, `signoff/abalone_tra_e6.toml`).
Above two engines the dispatcher grants a job to every free engine in one
cycle, the alignment writer serves the engines in turn and lets a held
write pass its waiting head, and a port A read goes straight to its track
buffer when nothing waits (`doc/specification.rst`, section 1). The
derivative's RTL freeze is commit 023aa3d, the last commit that changed
`rtl/`, and its outline (3138.24 x 2241.54 um) was sized from the first
synthesis of that RTL at 62% and frozen with it. Its floorplan, judged at
global route over thirteen trials, keeps the base's macro arrangement with
the track-buffer column 160 um from the west edge and the front ends beside
it in the open centre (`runs/floorplan_e6.rst`, `doc/physical_design.rst`,
section 10). The findings of the derivative's review (R25 to R29) and the
open items of release 1.1 (R30 to R35) are closed or recorded in
`doc/design_review.rst`.

The base and its ECO keep release 1.1's logic: everything new is generated
for more than two engines, and `make release-equiv` proves the base's
synthesized netlist equal to release 1.1's (commit 1aec93a). It differs
only in the names of two clock gates and two flags of the alignment writer,
and the layouts of both revisions are release 1.1's, with the GDS merge now
moving one off-grid pin box of the kit's 1P SRAM by 1 nm
(`doc/integration.rst`, section 6). The base's RTL freeze stays at commit
3e9113b.

The derivative's sign-off run (`--record`, working checkout at commit
14d8006) passed every check but mutants, which caught 24 of the draw's 30
against a bar of 26 (`runs/signoff_release.rst`, section 7). The locked
top-level bench runs unchanged on the derivative, and the sign-off counts
no other bench at a release, so the item stands in `signoff/pending`; the
project's own benches kill five of the six survivors from reset. Release
1.2 is therefore not signed off for the derivative. A clean clone of commit 39659c4 then ran `make signoff`:
every own check of the three layouts passed, the release runs gave SIGNOFF
PASS for the base (31 passed) and the ECO (31 passed), and the derivative's
release run passed 30 checks and failed on its mutant bar alone, so `make
signoff` ended "not signed off: abalone_tra_e6" (`runs/signoff_release.rst`,
section 7.3). Release 1.2 is commit 39659c4; later commits add documents and
records only.

Releases 1.0 (commit e9c9b73) and 1.1 (commit 1aec93a) build from their
commits, and their figures are in the table below and in
`runs/signoff_release.rst`, sections 1 to 6. Their sign-off lock check,
however, compares each checkout with today's locked limits, which hold the
derivative's limits file that those commits lack (and that release 1.3
changed for release 1.2): `signoff lock` on a checkout of e9c9b73, 1aec93a
or 39659c4 fails on `signoff/abalone_tra_e6.limits.toml`, so `make
signoff` there ends in SIGNOFF FAIL with every other check not run.

The ECO (`doc/physical_design.rst`, section 9) is a sequence of stage
scripts in `eco/` on the base's routed database, with its own constraints
in `eco/` and its own sign-off configuration. Its route holds the wiring of
every net that it does not touch.

The table below sets the specification's targets against the measurements.
Release 1.0's figures come from the runs of `make signoff` on a clean
checkout of commit e9c9b73, release 1.1's from the sign-off runs of commit
1aec93a, and the derivative's from its record run at commit 14d8006, all
recorded in `runs/signoff_release.rst`, unless the source says otherwise.
The base and ECO of release 1.2 have release 1.1's layouts and figures.

| Target | Specification | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO | 1.2 derivative | Source |
|---|---|---|---|---|---|---|---|
| Power, sign-off workload, typical corner | at most 98.6 mW from release 1.1 | 123.27 mW | 123.85 mW | 71.88 mW | 72.76 mW | 72.01 mW | sign-off `power` |
| Power, full-drop run, own script | compared between releases | 94.9 mW | 95.5 mW | 60.8 mW | 61.7 mW | 61.4 mW | `make activity-power`, `runs/power_breakdown.rst` |
| clk_core setup, slow corner, 5% OCV, 230 ps | 8 ns, slack >= 0 | +0.182 ns (func), +1.117 ns (shift) | +0.161 ns, +1.117 ns | +0.249 ns (func), +0.734 ns (shift) | +0.248 ns (func), +0.732 ns (shift) | +0.085 ns (func), +2.445 ns (shift) | sign-off `slack` |
| Hold, 50 ps, every corner | slack >= 0 | +0.074 ns fast | +0.074 ns fast | +0.047 ns fast, +0.231 ns slow | +0.049 ns fast, +0.231 ns slow | +0.055 ns fast, +0.239 ns slow | sign-off `slack` |
| clk_ring | 25 MHz, asynchronous | crossings pass | crossings pass | crossings pass | crossings pass | crossings pass | sign-off `crossings` |
| Detector input delay | 3.1 ns; ECO and derivative 3.85 ns | met | met | met | met | met | sign-off `sdc`, `slack`; `make eco-budgets` |
| C1 output delay (`c1_ready` in: 3.2 ns) | 3.2 ns; ECO and derivative 4.0 ns | met | met | met | met | met | sign-off `sdc`, `slack`; `make eco-budgets` |
| Pass-through and ring budgets | 3.5 ns each way; 18 ns | met | met | met | met | met | sign-off `sdc`, `slack` |
| Pass-through outputs | south edge, west half; ECO and derivative east half, same order | 19.68 to 1,371.36 um | 1,412.16 to 1,749.60 um | as 1.0 | as 1.0 | 1,588.80 to 1,921.44 um | `make pin-order`, floorplan check, sign-off `frozen` |
| ECO size | at most 1,500 logic cells added, resized or moved |  | 176 | | 189 | | sign-off `frozen`, `goals` |
| ECO wiring | untouched nets keep their wires | | 27 rewired | | 0 rewired | | `make eco-gate` |
| Equivalence | final netlist equal to the RTL; ECO to frozen; base to the release before | proved | proved | proved, and equal to 1.0 | proved | proved (RTL), base equal to 1.1 | `make equiv`, `eco-equiv`, `release-equiv`, sign-off `equiv` |
| Cells | about 96,000; derivative about 138,000, corrected to 161,000 | 93,039 synthesized | base and 176 | 92,718 synthesized | base and 189 | 161,577 synthesized | sign-off `size`, `runs/floorplan_e6.rst` |
| Clock gates | | 4 | 4 | 215 | 215 | 223 | `make gate-report`, `e6-gate-report` |
| Engines | 2; derivative 6 | 2 | 2 | 2 | 2 | 6 | `ENGINE_COUNT` |
| SRAMs | 12 | 8 track buffers (2P 512x32), 4 alignment buffers (1P 512x64) | unmoved | same | unmoved | same | floorplan check, sign-off `frozen` |
| Recovery latency, engines idle | at most 11 cycles, also for six jobs posted in one cycle | 9 to 10 cycles | same RTL | 9 to 10 cycles | same RTL | 9 to 11 cycles | `make recovery-bench`, `e6-same-cycle-bench` |
| Full drop, every mark displaced | derivative: last job 468 cycles, first word 568 | | | 1,314, 1,332 cycles (nominal 1,248) | same RTL | 468, 486 cycles | `make full-drop-bench`, `e6-full-drop-bench` |
| Throughput at C1 | 1,875 byte pairs per 1,000 cycles | 1,875 | 1,875 | 1,875 | 1,875 | 1,875 | sign-off `bench` (goal) |
| Outline | 1.4 wide to 1 high | 2783.52 x 1988.28 um | unchanged | unchanged | unchanged | 3138.24 x 2241.54 um, 62.08% | floorplan check, sign-off `goals` |
| Insertion delay | at most 3.0 ns | 1.962 ns | 1.962 ns | 2.341 ns | 2.344 ns | 2.296 ns | `make clock-check`, `eco-clock-check`, `e6-clock-check` |
| Skew | at most 0.6 ns | 0.215 ns | 0.214 ns | 0.280 ns | 0.281 ns | 0.310 ns | as above |
| Macro clock: local skew, slew | 0.2 ns each | 0.120, 0.079 ns | 0.120, 0.079 ns | 0.114, 0.080 ns | 0.115, 0.082 ns | 0.119, 0.081 ns | as above |
| Static IR drop | 3% per rail | 0.109% VDD | 0.109% VDD | 0.107% VDD, 0.049% VSS | 0.095% VDD, 0.057% VSS | 0.117% | sign-off `ir` |
| DRC, LVS | clean, no waiver | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | pass (main rules) | sign-off `drc`, `lvs` |
| Kit DRC with extra rules | clean | 16 off-grid markers in the kit's SRAM cell (main tables) | same | main deck: 0 markers on 590 rules; extra deck: 4 markers of M2.c1 on 272 rules, in the kit's 2P SRAM cell | main deck: 0 markers | not run | `make drc-extra`, `runs/drc_extra_rules.rst` |
| Router | no violation, no gcell edge over its tracks | 0 violations | 0 violations | 0 violations; 0 edges over tracks, 70 into reserve | 0 violations | 0 violations; 111 edges into reserve, every one with free tracks | `checks/layout_gate.sh`, `checks/eco_gate.sh`, global route gate |
| Scan | 16 chains flushed | 18,501 flops | unchanged | 18,500 flops, through the gates | unchanged | 25,672 flops | `make scan-flush` |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | FAIL on mutants alone (listed) | `runs/signoff_release.rst` |

`tb/pending` is empty, and `signoff/pending` holds the open items of
release 1.3. What is still open is listed at the
end of this file.

## Building and testing

The test command is

    make ci

which runs, in `checks/ci.sh`: the sign-off command's lock, design, bench,
coverage and mutant checks; the recovery-path, register-ring and four-state
benches; the mutant bench runs and proofs of the surviving mutants; the base flow at full size from synthesis through detailed routing,
the final views and the GDS; the floorplan check; the sign-off command's
early run on the placed design; the layout gate (`checks/layout_gate.sh`:
router violations, negative slack, unconstrained endpoints, constraints that
match nothing, unrouted nets and supplies in pieces, against
`signoff/pending`); the clock-tree check at three corners; the scan flush
through all 16 chains of the final netlist; the equivalence proof of the
final netlist against the RTL with `scan_en` held at 0; then the ECO stages
on the routed base through detailed routing and the GDS, the ECO gate
(`checks/eco_gate.sh`: router, antennas, slack at both corners, at most
1,500 cells changed, and the wiring of every untouched net), the ECO budget check and the proof of the ECO netlist
against the frozen one; and for the six-engine derivative its recovery,
same-cycle, full-drop and reset benches, its layout from synthesis
through detailed routing and the GDS, its floorplan check and its layout
gate; and for release 1.3 the sign-off command's function checks on the
patched copy, the functional ECO of both revisions through detailed
routing and the GDS, their ECO gates and the scan flush of both patched
netlists. Stages rerun only when the content of their inputs changes, and all
results go to `build/`. A clean run of `.ci/run` on a clone of commit 340fc18, with an empty home folder, took about 30 minutes beside two strict antenna runs (26 steps passed), and its three release 1.3 layouts came out with the DEF and GDS hashes that the Status names.

| Make target | What it builds |
|---|---|
| `synth` | synthesized netlist and cell count by unit |
| `floorplan`, `scan`, `pdn` | outline, macros and pins; scan flops; power grid |
| `global_place`, `stitch`, `place` | placement, scan chains by location, legal placement |
| `cts`, `groute`, `droute`, `final` | clock trees, global route with repair, macro diodes and antennas, fill and detailed routing, repair on extracted wires and final views |
| `gds`, `picture`, `floorplan_picture`, `doc-images` | merged GDS, with its kit cells compared against the kit's GDS; layout pictures; the floorplan picture; both pictures into `doc/images` |
| `handoff`, `eco-handoff` | views of each revision: GDS, LEF, Liberty and SPEF at three corners, SDC of each mode, netlist and pin order |
| `handoff-reports`, `eco-handoff-reports` | short report set of each revision from its sign-off run (`fix-`, `eco-fix-` and `e6-handoff-reports` for release 1.3's layouts) |
| `report`, `check`, `clock-check`, `scan-flush`, `equiv` | placed timing and congestion; floorplan, clock-tree, scan and equivalence checks |
| `eco-pins`, `eco-repair`, `eco-route`, `eco-final`, `eco-gds`, `eco` | timing ECO on the frozen base in `build/eco`: ECO constraints and moved pins; port buffers, repair and incremental global route; detailed route and antennas; final views and cell changes; GDS; all of these with the pin order tables and the budget check |
| `eco-gate`, `eco-equiv`, `eco-budgets`, `eco-clock-check`, `pin-order` | ECO layout gate; proof of the ECO netlist against the frozen one; ECO port budgets against the base's in both modes; clock-tree check of the ECO; pin order tables of both revisions |
| `bench-all`, `bench-random`, `recovery-bench`, `ring-bench`, `four-state` | the project's own simulation runs; `bench-random` repeats every top-level run from two random register starts of the design |
| `defect-stats` | slip and burst residuals on the reference model |
| `antenna-strict`, `drc-extra` | the stricter antenna deck and the kit's DRC deck with its extra rules on a final GDS (outside CI; `drc-extra DRC_RESULTS=build/eco` for the ECO) |
| `mutant-benches`, `mutant-proofs` | bench runs that kill surviving mutants from reset, and proofs of those that change no output |
| `release-equiv` | proof of the base's synthesized netlist against release 1.1's, synthesized from commit 1aec93a, with clock gates read as enables (needs that commit in the clone; outside CI) |
| `gate-report` | clock gates of the final layout by kind: registers, enable slack, clock arrivals |
| `activity-power`, `eco-activity-power` | power of a revision's final layout from one bench run's activity (`ACTIVITY_RUN`, full drop by default) on the final netlist |
| `signoff-function`, `early` | the sign-off command's function checks; its early run on the placed design |
| `fix-source`, `release-databases`, `fix-layout`, `eco-fix-layout` | release 1.3: the patched copy in `build/fix-src`; both release 1.2 databases checked by their DEF hashes; the functional ECO of each revision in `build/fix` and `build/eco-fix` (cones, patch, repair, route, closing, second route, final views, GDS, pin order) |
| `fix-gate`, `fix-clock-check`, `fix-scan-flush`, `fix-equiv`, `fix-equiv-frozen`, `fix-handoff`, `fix-mutant-benches`, `fix-cone-shares`, `signoff-fix-function` | release 1.3's checks of `abalone_tra-fix` (and `eco-fix-*` for `abalone_tra-eco-fix`): ECO gate, clock, scan, proofs against the patched synthesis and against release 1.2 outside the changed cones, views with the ECO's cell and wiring reports, bench mutants, the cones' new cells by the registers they feed, the sign-off command's function checks |
| `cell-growth` | cells added after synthesis by kind, and the share of the crossbar's read buses (`e6-cell-growth` for the derivative) |
| `e6-TARGET` | any target above for the six-engine derivative (`VARIANT=e6`, in `build/e6`), such as `e6-final`, `e6-handoff`, `e6-clock-check`; its own benches `e6-same-cycle-bench`, `e6-full-drop-bench`, `e6-reset-bench` (and `reset-bench`, `full-drop-bench` for the base) |
| `signoff` | the base, its ECO and the derivative to GDS and their views, both release 1.2 databases and the functional ECO on each, the own checks of every layout (among them `release-equiv`, `gate-report`, the mutant targets and the power of the full-drop run), the sign-off command's run of `abalone_tra-fix`, `abalone_tra-eco-fix` and the derivative (`SIGNOFF_FLAGS`, `--release` by default) and their report sets; fails unless all pass and all three verdicts are SIGNOFF PASS |

## Tools

The project needs the installed `signoff` command (the sign-off, configured
in `signoff/abalone_tra.toml` for the base, `signoff/abalone_tra_eco.toml`
for the ECO and `signoff/abalone_tra_e6.toml` for the derivative), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD for pictures and the floorplan and clock
checks, KLayout's Python module for the GDS merge and the antenna deck, and
the IHP SG13G2 kit under `$PDK_ROOT`. Every invocation of the four project
tools lives in `tools/`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | track format, code, framing, recovery, merge, output, resets, budgets |
| `doc/interface.rst` | ports, ring protocol, registers, outcomes where requests meet |
| `doc/physical_design.rst` | floorplan, power grid, scan, clocks, routing and the ECO revision |
| `doc/integration.rst` | clocks, port budgets, power, pins and views of both revisions |
| `doc/design_review.rst` | review findings and what covers them |
| `runs/README.rst` | table of runs and records |

## Open items

- Release 1.3 (commit b3c4217) signs off the derivative but not the two
  patched revisions. Their ECO changes 3,207 and 3,212 cells against
  1,500: the cones' own new logic (1,236 cells and 122 registers, 812 of
  the cells in the aligner's per-track backlog, with no equal net in the
  routed netlist) and the 471 old cells they replace already exceed the
  figure, before clock, reset-branch and repair buffers and the old cells
  moved aside (`runs/functional_eco_method.rst`, section 8); the goal
  keeps both at SIGNOFF OPEN in record runs and SIGNOFF FAIL in release
  runs. A smaller cone for the same function (rebuilt over the old cones'
  nets, or a patch that reuses more of the old interval compare) was not
  tried. The proofs against the patched synthesis free the registers,
  because that synthesis drops two alignment-writer registers that the
  layouts keep. The bench mutant of survivor 102 survives the rebuilt
  `waiting_job` case on the patched RTL, and no proof that it is
  equivalent there was made. These are listed in `signoff/pending`. The
  closing stage times the slow corner on the extraction with 1.12 times its
  capacitance, and the sign-off's margins stay small: setup +0.118 ns in
  the base, on the registered sum of waiting sync marks, and hold +0.010 ns
  in the base and +0.006 ns in the timing ECO's revision at the fast
  corner, on a scan input (`SCD`) in both modes. The timing ECO's
  configuration lists no planted fault; the base's, which shares its RTL
  and bench, caught 4 of 4. The kit's extra DRC deck ran on the base's and
  the derivative's GDS of release 1.3 (4 markers each, in the kit's SRAM
  cell), not on the timing ECO's. The one clean `make signoff` ran at
  commit 3b3bc64; four of its own targets failed in the make file and were
  mended and rerun at b3c4217, and a second clean run there was not made
  (`runs/signoff_release.rst`, section 9).

- In release 1.2, the derivative's sign-off mutant check caught 24 of 30 against its bar of
  26 (`signoff/pending`). Survivors 22, 26 and 31 sit in engines 3 to 5,
  which the locked bench's runs give few jobs, survivor 4 in the alignment
  writer's turns and survivor 7 in the wide grant's port order. The
  project's own benches kill 4, 22, 26, 31 and the control survivor 91 from
  reset (`make mutant-benches`), and 7 changes only which port of a track
  buffer a job takes, so its reads come later with every output word right
  (reasoning only). The sign-off counts no bench but the locked one at a
  release.
- The sign-off command cannot hold the ECO's port budgets in `func`: the
  locked entries for `det_*` and `c1_*` match first and bind, and the ECO's
  own entries bind in `shift` only. `make eco-budgets` reads both modes'
  ECO constraints and fails unless `det_*` is 3.85 ns, the C1 outputs 4.0
  ns, `c1_ready` 3.2 ns and every other budget as at the base. The
  derivative's own constraints carry the same budgets in both modes.
- The base's sign-off mutant check passes its bars (28 of 30, and 15 of 20
  in control logic). Mutant 102, which loads a framer's job registers on a
  sync mark as well, is now killed from reset by the framing bench's
  `waiting_job` case. That case also showed that the aligner ends a record
  early after a `c1_ready` stall of more than about four intervals, without
  the later data sets and without waiting for the last jobs, which the
  specification's section on records does not allow. The design was not
  changed.
- A full drop with every mark displaced ends its last job 1,314 cycles
  after the latest mark in the base, against the nominal 1,248 of the
  specification's round table, because of buffer contention with the fixed
  engine order; it stays within the 1,792-cycle deadline. In the derivative
  it ends at 468 cycles, exactly the target, with no margin. With the
  previous data set held by `c1_ready` into the jobs, the derivative's last
  job ends at 756 cycles, within the deadline.
- The clock gates leave each register's own load condition in place
  beneath a gate whose enable covers it, which is where four of the base's
  survivors come from.
- Bursts keep a residual that no recovery rule reaches: on the reference
  model, 11.6% of bursts of 17 to 400 bits and 7.3% of bursts followed by a
  slip leave a wrong pair with a clear flag, almost all inside the burst.
  These figures were not measured on the RTL.
- The job deadline (specification, section 4.3) is reached only by the
  engine cases bench, which forces engine 0's read launch low as a track
  buffer that never answers; no run of the top-level bench reaches it.
- Overrun rows, and jobs in the data sets held past the overrun allowance,
  are checked only as correct or erased, since their timing is left free by
  the specification.
- Tracks count intervals modulo 8, so a track more than four intervals
  behind the others would be misjudged; skew is limited to 128 cycles.
- Global routing leaves gcell edges in their routing reserve: 70 in the
  base by the flow's estimate and 111 in the derivative, each of which the
  router counts with free tracks before detailed routing, which is clean.
  The flow's own estimate of tracks is a lower bound and flags 9 of the
  derivative's edges.
- The kit's DRC deck with its extra rules (`sg13g2_maximal`) finished on
  release 1.1's base GDS in 9,526 s on 272 rules and found 4 markers of
  rule M2.c1, all inside the kit's two-port SRAM cell
  `RM_IHPSG13_2P_ROWDEC7`, which the block copies unchanged; they are left
  as drawn (`runs/drc_extra_rules.rst`). The deck was not run on release
  1.2's GDS; on release 1.3's GDS of the base's patched revision and of
  the derivative it found the same 4 markers and nothing else (section 8
  of that record). No metal fill is drawn, and density is the chip's.
- The hand-off SPEF is extracted with the one nominal rule set at every
  corner, and the Liberty views leave out path exceptions with `-through`
  or `-to`; the sign-off command extracts its own parasitics for each
  corner.
- Macro inputs driven through hold buffers, and the 20 macro clock pins,
  carry no diode. The stricter antenna deck found no marker on release 1.2's final GDS of the base (1,823 s) and of the derivative (3,624 s) (`runs/antenna_strict.rst`), nor on the three GDS of release 1.3 (Status); it was not run on release 1.2's ECO GDS.
- The static drop feeds each rail along all of its TopMetal1 pins; the
  chip's drop above them is not included.
- The sign-off `rtl` check proves 18,542 of the base's 18,555 registers'
  next states and settles the rest by random runs, and in the derivative
  rests 14 of 80,939 compare points (queue places of the wide grant) on
  20,000 random cycles. The project's equivalence proofs hold `scan_en` at
  0.
- The flow closes setup at the extraction rules' nominal capacitance, while
  the sign-off's slow corner reads 12% more. Every repair works to a data
  slew of 0.8 ns, and the derivative's repair aims 0.15 ns over the flow's
  slack, because its dispatcher's grant paths to six engines lost 0.13 ns
  between the flow and the sign-off.
- The core reset is buffered as a balanced tree, but repair still puts
  repeaters on the nets between its levels, so the worst recovery slack of
  the base is +1.24 ns, at the detector input registers, against +1.6 ns in
  release 1.0. Holding those nets gave +3.79 ns but moved the clock tree,
  which then missed the 0.2 ns local skew at one alignment buffer, so it was
  taken out (`runs/reset_tree.rst`).
- The ECO's held route keeps every untouched wire, and on release 1.0's
  base it cost the old worst path 20 ps more than the free route, through
  coupling to the ECO's own new wires.
- The project's power script, which runs the locked bench on the final
  netlist and reads its activity, agrees with the sign-off on the clock
  tree, the macros and the logic, but reads the flip-flops at about two
  thirds of the sign-off's power. The sign-off's timer counts each
  flip-flop pin's internal power table without a `when` condition in full
  beside the state tables, where the router counts it only for states that
  no condition covers (`runs/power_offset.rst`), so the script's figures are
  used only to compare runs.
- The simulator warns that four always blocks, one on each quarter's gated
  clock, drive the track writer's `partial` word; each drives its own
  quarter.
