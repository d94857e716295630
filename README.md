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
database with new port budgets and the pass-through outputs moved.

![Floorplan](doc/images/floorplan.png)

The picture shows the placed base of commit e9c9b73 (written by
`flow/floorplan_picture.tcl`): track-buffer pairs in the west column and the
south-east corner, alignment buffers in the east middle, the placement
density, the pin groups on their edges, and the pass-through bus from the
north edge to the south edge. The full routed layout is in
`doc/images/layout.png`.

## Status

Release 1.0 is commit e9c9b73. `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of that commit built both revisions to GDS and their hand-off views, ran the
project's own checks of both, and gave SIGNOFF PASS for the base and for
the ECO, in 2,722 s (`runs/signoff_release.rst`). Later commits add the
records of those runs and documents only, and `runs/signoff.csv` holds the
figures that those runs recorded. The release runs of the sign-off command
(`--release`, the default of `make signoff`, which cannot record) then gave
SIGNOFF PASS for both revisions on the same layouts, in the project's own
checkout,
with the planted faults of the review's high findings caught and every
figure within the record.

RTL freeze is declared at commit 3fb1373, the last commit that changed
`rtl/`. The RTL changed after the first freeze for design review finding
R2: displaced recovery jobs (specification, section 4.2) make a one-bit slip
exact, and the reset loss threshold is 2, chosen from the measured slip and
burst residuals (`runs/defect_residuals.rst`). The outline stayed at the
figure frozen then. The ECO (`doc/physical_design.rst`, section 9) is a
sequence of stage scripts in `eco/` on the base's routed database, with its
own constraints in `eco/` and its own sign-off configuration.

The table below sets the specification's targets against the measurements
of both revisions, from the runs of `make signoff` on a clean checkout of
commit e9c9b73 recorded in `runs/signoff_release.rst`, unless the source
says otherwise.

| Target | Specification | Base | ECO | Source |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 230 ps | 8 ns, slack >= 0 | +0.182 ns (func), +1.117 ns (shift) | +0.161 ns (func), +1.117 ns (shift) | sign-off `slack` |
| Hold, 50 ps, every corner | slack >= 0 | +0.074 ns fast, +0.246 ns slow | +0.074 ns fast, +0.246 ns slow | sign-off `slack` |
| clk_ring | 25 MHz, asynchronous | 40 ns period, crossings pass | 40 ns period, crossings pass | sign-off `slack`, `crossings` |
| Modes | functional; scan shift at 25 MHz | `func` and `shift` pass | `func` and `shift` pass | sign-off |
| Detector input delay | 3.1 ns; ECO 3.85 ns | 3.1 ns, met | 3.85 ns, met (2.51 ns of setup slack left) | sign-off `sdc`, `slack`; `make eco-budgets` |
| C1 output delay (`c1_ready` in: 3.2 ns) | 3.2 ns; ECO 4.0 ns | 3.2 ns, met | 4.0 ns, met (2.42 ns left) | sign-off `sdc`, `slack`; `make eco-budgets` |
| Pass-through and ring budgets | 3.5 ns each way; 18 ns | met | met | sign-off `sdc`, `slack` |
| Pass-through outputs | south edge, west half; ECO east half, same order | 19.68 to 1,371.36 um | 1,412.16 to 1,749.60 um, same order, layer and pitch | `make pin-order`, sign-off `frozen` |
| ECO size | at most 1,500 logic cells added, resized or moved |  | 176 added, 0 resized, 0 moved | sign-off `frozen`, `goals` |
| ECO equivalence | ECO netlist equal to the frozen one |  | proved, `scan_en` held at 0 | `make eco-equiv`, sign-off `equiv` |
| Cells | about 96,000 | 93,039 synthesized; 85,823 logic cells | base cells and 176 added | sign-off `size` |
| SRAMs | 12 | 8 track buffers (2P 512x32), 4 alignment buffers (1P 512x64) | the same, unmoved | floorplan check, sign-off `frozen` |
| Backward-recovery engines | 2 to 8 | 2 | 2 | `runs/synthesis_size.rst` |
| Recovery latency, engines idle | at most 11 cycles | 9 to 10 cycles (tracks 2, 3, 14, 15) | same RTL | `make recovery-bench` |
| Throughput at C1 | 1,875 byte pairs per 1,000 cycles | 1,875 | 1,875 | sign-off `bench` (goal) |
| One-bit slip (review finding R2) | no wrong pair with a clear flag | none in 1,000,000 slips (model); slips run passes | same RTL | `runs/defect_residuals.rst`, `test=slips` |
| Outline | 1.4 wide to 1 high, 62% at RTL freeze; die at most 5,535,000 um2 | 2783.52 x 1988.28 um, 1.4000, 62.1% | unchanged | floorplan check, sign-off `goals` |
| Layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | signals Metal2 to Metal5; no shape on TopMetal2 | the same | floorplan check |
| Insertion delay | at most 3.0 ns | 1.962 ns largest at the slow corner (sign-off mean 1.916 ns) | 1.962 ns (mean 1.918 ns) | `make clock-check`, `make eco-clock-check`, sign-off `clocks` |
| Skew | at most 0.6 ns | 0.215 ns (own check); 0.249 ns (sign-off) | 0.214 ns; 0.247 ns | as above |
| Macro clock: local skew, slew | 0.2 ns each | 0.120 ns, 0.079 ns at the slow corner | 0.120 ns, 0.079 ns | `make clock-check`, `make eco-clock-check` |
| Static IR drop | 3% per rail | 0.109% VDD, 0.072% VSS at 123.27 mW | 0.109% VDD, 0.072% VSS at 123.85 mW | sign-off `ir`, `power` |
| DRC, LVS | clean, no waiver | pass (main rules) | pass (main rules) | sign-off `drc`, `lvs` |
| Router | no violation, no overflow | 0 violations; global route 0 edges over tracks, 5 into reserve | 0 violations | `checks/layout_gate.sh`, `checks/eco_gate.sh` |
| Equivalence to the RTL | final netlist equal to RTL | proved with `scan_en` at 0 | through the frozen netlist | `make equiv`, sign-off `equiv`, `rtl` |
| Scan | 16 chains flushed | 16 of 16 chains, 18,501 flops | chains unchanged | `make scan-flush` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `runs/signoff_release.rst` |

`signoff/pending` is empty. What is still open is listed at the end of this
file.

## Building and testing

The test command is

    make ci

which runs, in `checks/ci.sh`: the sign-off command's lock, design, bench,
coverage and mutant checks; the recovery-path, register-ring and four-state
benches; the base flow at full size from synthesis through detailed routing,
the final views and the GDS; the floorplan check; the sign-off command's
early run on the placed design; the layout gate (`checks/layout_gate.sh`:
router violations, negative slack, unconstrained endpoints, constraints that
match nothing, unrouted nets and supplies in pieces, against
`signoff/pending`); the clock-tree check at three corners; the scan flush
through all 16 chains of the final netlist; the equivalence proof of the
final netlist against the RTL with `scan_en` held at 0; then the ECO stages
on the routed base through detailed routing and the GDS, the ECO gate
(`checks/eco_gate.sh`: router, antennas, slack at both corners, at most
1,500 cells changed), the ECO budget check and the proof of the ECO netlist
against the frozen one. Stages rerun only when the content of their inputs
changes, and all results go to `build/`. A clean run of `.ci/run` on commit e9c9b73, with an empty home folder, took 737 s (14 steps passed).

| Make target | What it builds |
|---|---|
| `synth` | synthesized netlist and cell count by unit |
| `floorplan`, `scan`, `pdn` | outline, macros and pins; scan flops; power grid |
| `global_place`, `stitch`, `place` | placement, scan chains by location, legal placement |
| `cts`, `groute`, `droute`, `final` | clock trees, global route with repair, macro diodes and antennas, fill and detailed routing, repair on extracted wires and final views |
| `gds`, `picture`, `floorplan_picture`, `doc-images` | merged GDS; layout pictures; the floorplan picture; both pictures into `doc/images` |
| `handoff`, `eco-handoff` | views of each revision: GDS, LEF, Liberty and SPEF at three corners, SDC of each mode, netlist and pin order |
| `handoff-reports`, `eco-handoff-reports` | short report set of each revision from its sign-off run |
| `report`, `check`, `clock-check`, `scan-flush`, `equiv` | placed timing and congestion; floorplan, clock-tree, scan and equivalence checks |
| `eco-pins`, `eco-repair`, `eco-route`, `eco-final`, `eco-gds`, `eco` | timing ECO on the frozen base in `build/eco`: ECO constraints and moved pins; port buffers, repair and incremental global route; detailed route and antennas; final views and cell changes; GDS; all of these with the pin order tables and the budget check |
| `eco-gate`, `eco-equiv`, `eco-budgets`, `eco-clock-check`, `pin-order` | ECO layout gate; proof of the ECO netlist against the frozen one; ECO port budgets against the base's in both modes; clock-tree check of the ECO; pin order tables of both revisions |
| `bench-all`, `bench-random`, `recovery-bench`, `ring-bench`, `four-state` | the project's own simulation runs; `bench-random` repeats every top-level run from two random register starts of the design |
| `defect-stats` | slip and burst residuals on the reference model |
| `antenna-strict`, `mutant-proofs` | the stricter antenna deck on the final GDS; proofs of the surviving mutants (both outside CI) |
| `signoff-function`, `early` | the sign-off command's function checks; its early run on the placed design |
| `signoff` | both revisions to GDS and their views, the own checks of each, the sign-off command's run of each configuration (`SIGNOFF_FLAGS`, `--release` by default) and the report sets; fails unless all pass and both verdicts are SIGNOFF PASS |

## Tools

The project needs the installed `signoff` command (the sign-off, configured
in `signoff/abalone_tra.toml` for the base and `signoff/abalone_tra_eco.toml`
for the ECO), the synthesis, layout, simulation and equivalence tools named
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

- The sign-off command cannot hold the ECO's port budgets in `func`: the
  locked entries for `det_*` and `c1_*` match first and bind, and the ECO's
  own entries bind in `shift` only. `make eco-budgets` reads both modes'
  ECO constraints and fails unless `det_*` is 3.85 ns, the C1 outputs 4.0
  ns, `c1_ready` 3.2 ns and every other budget as at the base.
- The sign-off mutant check passes its bars with two survivors. The
  range-mask mutant of `rtl/align_writer.sv` line 278 is proved equal to
  the RTL from reset (`runs/mutant_proofs.rst`). The merge mutant of
  `rtl/track_merge.sv` line 269 (track 15's merge kept active after the
  record's final interval) is undecided: the equivalence checker gave no
  answer, and PDR did not finish in 20 minutes.
- The mutant of the engine's `stash_low` (`rtl/recovery_engine.sv` line
  731) is caught by the slips run only from the register's random start
  value of 3; from 0, 1 or 2 it changes no output in any run found, and no
  proof was tried.
- Bursts keep a residual that no recovery rule reaches: on the reference
  model, 11.6% of bursts of 17 to 400 bits and 7.3% of bursts followed by a
  slip leave a wrong pair with a clear flag, almost all inside the burst,
  because a burst that gives fewer than `H` invalid codewords in every
  window declares no loss. These figures were not measured on the RTL.
- No run reaches the job deadline (specification, section 4.3): the engines
  never wait on `c1_ready`, and the `c1_stall` run that holds it low past
  every deadline abandons nothing, so the engine's abandon path is covered
  by no simulation.
- Overrun rows, and jobs in the data sets held past the overrun allowance,
  are checked only as correct or erased, since their timing is left free by
  the specification.
- With eight engines, a drop of all 16 tracks took 454 cycles to its first
  output word at zero skew, against the bench's budget of 412, because the
  alignment buffers run out of bandwidth. The design is built with two.
- Tracks count intervals modulo 8, so a track more than four intervals
  behind the others would be misjudged; skew is limited to 128 cycles.
- Five global-route edges use one track of their routing reserve; detailed
  routing is clean.
- The hand-off SPEF is extracted with the one nominal rule set at every
  corner, and the Liberty views leave out path exceptions with `-through`
  or `-to`; the sign-off command extracts its own parasitics for each
  corner.
- The sign-off DRC ran the kit's main rules; its extra rules and the density
  rules were not run, and no metal fill is drawn.
- 17 macro inputs driven through hold buffers, and the 20 macro clock
  pins, carry no diode; the stricter antenna deck found no marker on the
  release GDS (`runs/antenna_strict.rst`).
- The static drop feeds each rail along all of its TopMetal1 pins; the
  chip's drop above them is not included.
- The sign-off `rtl` check settles 12 of 59,434 compare points by 20,000
  random cycles, not by proof. The project's equivalence proof holds
  `scan_en` at 0 and does not compare `scan_out`.
- The flow closes setup at the extraction rules' nominal capacitance; the
  sign-off's slow corner reads 12% more, so the flow's final slack (+0.317
  ns) reads above the sign-off's (+0.182 ns). Only capacitance limits are
  repaired with that margin.
