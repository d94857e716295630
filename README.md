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
`abalone_tra`, in IHP SG13G2 at 125 MHz, with 12 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed design of commit 1133c50 (written by
`flow/picture.tcl`): track-buffer pairs in the west column and the
south-east corner, alignment buffers in the east middle with the blocked gap
between their pairs, detector and ring pins on the west edge, C1 pins on the
east edge, and the pass-through bus between the north and south edges.

## Status

The design is routed, streamed to GDS and **signed off**: the whole sign-off
run in both modes (`func`, `shift`) on the layout of commit 1133c50 gave
SIGNOFF PASS with an empty pending list, and `make signoff` (flow, hand-off
views, own checks and the sign-off command) passed at the same commit. The
timing ECO planned after netlist freeze (new port budgets and pass-through
output pins) has not been started.
RTL freeze is declared at commit fdc4128, the last commit that changed
`rtl/`; later RTL changes need a reason from a report, a review finding or a
failing test. The table below compares the specification's targets with the
measurements of the layout of commit 1133c50 (later commits change
documents only), from the sign-off run recorded in
`runs/signoff_first_full.rst`, section 2, unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 230 ps | 8 ns, slack >= 0 | +0.231 ns (func), +0.709 ns (shift) | sign-off `slack` |
| Hold, 50 ps, every corner | slack >= 0 | +0.081 ns at the fast corner, +0.222 ns at the slow | sign-off `slack` |
| clk_ring | 25 MHz, asynchronous | 40 ns period, crossings pass | sign-off `slack`, `crossings` |
| Modes | functional; scan shift at 25 MHz | `func` and `shift` both pass | sign-off |
| Cells | about 96,000 | 93,381 synthesized; 86,479 logic cells by the sign-off count | sign-off `size`, `make synth` |
| SRAMs | 12 | 8 track buffers (2P 512x32), 4 alignment buffers (1P 512x64) | floorplan check |
| Backward-recovery engines | 2 to 8 | 2 | `runs/synthesis_size.rst` |
| Recovery latency, engines idle | at most 11 cycles | 9 to 10 cycles (tracks 2, 3, 14, 15) | `make recovery-bench` |
| Throughput at C1 | 1,875 byte pairs per 1,000 cycles | 1,875 | sign-off `bench` (goal) |
| Outline | 1.4 wide to 1 high, 62% | 2783.52 x 1988.28 um, 1.4000, 62.09% | floorplan check |
| Pin edges | as specified | every port on its edge and layer | floorplan check |
| Layers | signals Metal1 to Metal5; grid Metal5, TopMetal1 | signals Metal2 to Metal5; no shape on TopMetal2 | floorplan check |
| Insertion delay | at most 3.0 ns | 2.071 ns largest at the slow corner (sign-off mean 2.035 ns) | `make clock-check`, sign-off `clocks` |
| Skew | at most 0.6 ns | 0.211 ns (own check, derates off); 0.239 ns (sign-off) | `make clock-check`, sign-off `clocks` |
| Macro clock: local skew, slew | 0.2 ns each | 0.138 ns, 0.076 ns at the slow corner | `make clock-check` |
| Static IR drop | 3% per rail | 0.110% VDD, 0.062% VSS at 124.2 mW | sign-off `ir`, `power` |
| DRC, LVS | clean, no waiver | pass (main rules; extra rules off above 10,000 cells) | sign-off `drc`, `lvs` |
| Router | no violation, no overflow | 0 violations; global route 0 edges over tracks, 4 into reserve | `checks/layout_gate.sh`, `runs/routing_channels.rst` |
| Equivalence | final netlist equal to RTL | equivalent with `scan_en` held at 0 | `make equiv`, sign-off `equiv`, `rtl` |
| Scan | 16 chains flushed | 16 of 16 chains pass, 18,451 flops | `make scan-flush` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `runs/signoff_first_full.rst`, section 2 |

`signoff/pending` is empty. The timing ECO is open. The known weak
points are listed at the end of this file.

## Building and testing

The test command is

    make ci

which runs, in `checks/ci.sh`: the sign-off command's lock, design, bench,
coverage and mutant checks; the recovery-path, register-ring and four-state
benches; the flow at full size from synthesis through detailed routing, the
final views and the GDS; the floorplan check; the sign-off command's early
run on the placed design; the layout gate
(`checks/layout_gate.sh`: router violations, negative slack, unconstrained
endpoints, constraints that match nothing, unrouted nets and supplies in
pieces, against `signoff/pending`); the clock-tree check at three corners;
the scan flush through all 16 chains of the final netlist; and the
equivalence proof of the final netlist against the RTL with `scan_en` held
at 0. Stages rerun only when the content of their inputs changes, and all
results go to `build/`. A clean run of `.ci/run` on commit 1133c50, with an empty home folder,
took 621 s (11 steps passed).

| Make target | What it builds |
|---|---|
| `synth` | synthesized netlist and cell count by unit |
| `floorplan`, `scan`, `pdn` | outline, macros and pins; scan flops; power grid |
| `global_place`, `stitch`, `place` | placement, scan chains by location, legal placement |
| `cts`, `groute`, `droute`, `final` | clock trees, global route with repair and antennas, fill and detailed routing, repair on extracted wires and final views |
| `gds`, `picture`, `handoff` | merged GDS; layout pictures; LEF, Liberty and SPEF at three corners, SDC, netlist and GDS |
| `report`, `check`, `clock-check`, `scan-flush`, `equiv` | placed timing and congestion; floorplan, clock-tree, scan and equivalence checks |
| `bench-all`, `bench-random`, `recovery-bench`, `ring-bench`, `four-state` | the project's own simulation runs; `bench-random` repeats every top-level run from two random register starts of the design |
| `signoff-function`, `early` | the sign-off command's function checks; its early run on the placed design |
| `signoff` | the whole design to GDS and hand-off views, the own checks and the whole sign-off run; fails unless all pass and the verdict is SIGNOFF PASS |
| `eco-pins`, `eco-repair`, `eco-route`, `eco-final`, `eco-gds` | timing ECO on the frozen base in `build/eco`: ECO constraints and moved pass-through pins; port buffers, repair and incremental global route; detailed route and antennas; final views and extracted timing; GDS |
| `eco` | all ECO stages, the pin order tables and the ECO budget check |
| `eco-equiv`, `eco-budgets`, `pin-order` | proof of the ECO netlist against the frozen one; ECO port budgets against the base's in both modes; pin order tables of both revisions and the pass-through comparison |

The whole sign-off runs outside CI with `make signoff` (21 minutes here at
commit 1133c50, with up to about 30 GB of memory).

## Tools

The project needs the installed `signoff` command (the sign-off, configured
in `signoff/`), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD for pictures and the floorplan and clock
checks, KLayout's Python module for the GDS merge, and the IHP SG13G2 kit
under `$PDK_ROOT`. Every invocation of the four project tools lives in
`tools/`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | track format, code, framing, recovery, merge, output, resets, budgets |
| `doc/interface.rst` | ports, ring protocol, registers, outcomes where requests meet |
| `doc/physical_design.rst` | floorplan, power grid, scan, clocks and routing |
| `doc/integration.rst` | clocks, port budgets and power for the controller |
| `doc/design_review.rst` | review findings and what covers them |
| `runs/README.rst` | table of runs and records |

## Known weak points

- The sign-off mutant check passes its bars, with two survivors that change
  no output under any input found: `rtl/align_writer.sv` line 278 (a bit
  of the range-mask comparison) and `rtl/track_merge.sv` line 269 (the
  value after `pending_final` stuck at 1). The check draws them again at
  every run.
- A one-bit slip is caught by the loss window only with high probability,
  not always: with the earlier reset values (window 16, threshold 6,
  guard 4) about four slips in ten let valid wrong byte pairs leave with
  clear flags (design review, finding R2). The reset values are now window
  16, threshold 4 and guard 15. The slips run checks its cases on data
  drawn once, with no new draw, and includes a slip whose forward window
  trips 38 codewords after it; only the displaced-job rule (specification,
  section 4.2) keeps that case free of wrong pairs with clear flags, and the
  RTL does not carry that rule yet.
- The c1_stall run holds `c1_ready` low from the first word of a data set
  until past the deadline of every job of the next interval (specification,
  section 4.3), and accepts each of those jobs as finished or as abandoned
  by the rule of that section. The RTL's engines never wait on `c1_ready`,
  so the jobs finish and `JOBS_ABANDONED` stays 0: no run reaches the
  deadline logic of the RTL yet.
- Overrun rows, and jobs in the data sets held past the overrun allowance,
  are checked only as correct or erased, since their timing is left free by
  the specification.
- With eight engines, a drop of all 16 tracks took 454 cycles to its first
  output word at zero skew, against the bench's budget of 412, because the
  alignment buffers run out of bandwidth. The design is built with two.
- Tracks count intervals modulo 8, so a track more than four intervals
  behind the others would be misjudged; skew is limited to 128 cycles.
- Four global-route edges use one track of their routing reserve, at gcells
  next to a macro halo; detailed routing is clean.
- The hand-off SPEF is extracted with one rule set at every corner, so the
  three SPEF files differ only in 80 rounding digits; the sign-off command
  extracts its own parasitics for each corner.
- The sign-off DRC ran the kit's main rules; its extra rules and the density
  rules were not run, and no metal fill is drawn.
- No antenna cell stands beside the macro pins; the router's and the
  sign-off command's antenna checks pass, but no stricter antenna deck was
  run on the GDS.
- The static drop feeds each rail along all of its TopMetal1 pins; the
  chip's drop above them is not included.
- The sign-off equivalence check settles 12 of 59,284 compare points by
  20,000 random cycles, not by proof. The project's equivalence proof of the
  final netlist holds `scan_en` at 0 and does not compare `scan_out`.
- Hold at the fast corner has 81 ps of margin, from the flow's repair with a
  50 ps margin at the slow and fast corners together.
