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

![Placed layout](doc/images/placement.png)

The picture shows the placed design of commit bb9d374 (written by
`flow/picture.tcl`): track-buffer pairs in the west column and the
south-east corner, alignment buffers in the east middle, detector and ring
pins on the west edge, C1 pins on the east edge, and the pass-through bus
between the north and south edges.

## Status

The design is **not signed off**. The RTL, the testbenches and the flow
through placement are complete at full size. A first clock tree has been
built outside the integration run and misses two of its targets. Routing,
the GDS and the whole sign-off run are not done yet, and RTL freeze has not
been declared. The table below compares the specification's targets with what
has been measured, all at commit bb9d374.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core, slow corner, 5% OCV, 230 ps | 8 ns, slack >= 0 | +0.432 ns placed, +0.118 ns at global route, ideal clocks | `make report` |
| Hold, 50 ps, slow and fast corners | slack >= 0 | -0.690 ns at the SRAM inputs, slow corner, before hold repair; fast corner not run | `make report` |
| Cells | about 96,000 | 93,003 (flat synthesis, 2 engines) | `make synth` |
| SRAMs | 12 | 8 track buffers, 4 alignment buffers | floorplan check |
| Backward-recovery engines | 2 to 8 | 2 | `runs/synthesis_size.rst` |
| Recovery latency, engines idle | at most 11 cycles | 9 to 10 cycles | `make recovery-bench` |
| Throughput at C1 | 1,875 byte pairs per 1,000 cycles | 1,875 | bench run `workload` |
| Outline | 1.4 wide to 1 high, 62% | 2783.52 x 1988.28 um, 1.4000, 62.04% | floorplan check |
| Pin edges | as specified | all ports on their edges | floorplan check |
| Signal layers, grid layers | Metal1 to Metal5; grid Metal5, TopMetal1 | placement only | floorplan check |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 3.18 ns, 0.38 ns in a first trial; 9 macros 0.26 to 0.37 ns from their capture registers (limit 0.2) | `make cts`, `runs/cts_first_tree.rst` |
| Static IR drop | 3% per rail | not run | not run |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; early run PARTIAL | `make ci` |

Open items stand in `signoff/pending`. The known weak points are listed at
the end of this file.

## Building and testing

The test command is

    make ci

which runs, in `checks/ci.sh`: the sign-off command's lock, design, bench
and mutant checks; the recovery-path, register-ring and four-state benches;
the flow from synthesis through placement, with its timing, congestion and
picture; the floorplan and scan check; and the early sign-off on the placed
design. Stages rerun only when the content of their inputs changes, and all
results go to `build/`.

| Make target | What it builds |
|---|---|
| `synth` | synthesized netlist and cell count by unit |
| `floorplan`, `scan`, `pdn` | outline, macros and pins; scan flops; power grid |
| `global_place`, `stitch`, `place` | placement, scan chains by location, legal placement |
| `report`, `picture`, `check` | placed timing and congestion, layout picture, floorplan check |
| `cts` | clock trees with setup and hold repair (not yet in `make ci`) |
| `early` | sign-off of constraints on the placed design |
| `bench-all` | every run of the top-level testbench in the project's simulator |

## Tools

The project needs the installed `signoff` command (the sign-off, configured
in `signoff/`), the synthesis, layout and simulation tools named in
`tools/README.rst`, OpenROAD for pictures and the floorplan check, and the
IHP SG13G2 kit under `$PDK_ROOT`. Every tool invocation lives in `tools/`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | track format, code, framing, recovery, merge, output, resets, budgets |
| `doc/interface.rst` | ports, ring protocol, registers, outcomes where requests meet |
| `doc/physical_design.rst` | floorplan, power grid, scan and placement |
| `doc/integration.rst` | clocks, port budgets and power for the controller |
| `doc/design_review.rst` | review findings and what covers them |
| `runs/README.rst` | table of runs and records |

## Known weak points

- The sign-off mutant check passes its bars. Of the seven mutants that
  survived its first runs, five are now caught by added scenarios (each seen
  failing by hand), and two change no output under any input; the check has
  drawn them again at every landing since.
- The global router's estimate shows 3,723 edges over their reduced
  capacity, at most 12 tracks short, at the alignment channels' mouths.
- Hold into the SRAM inputs is 0.69 ns short before repair.
- The job deadline (specification, section 4.3) is derived, not forced by
  any run.
- At the reset values of the loss settings (window 16, threshold 6, guard
  4), about four one-bit slips in ten let valid wrong byte pairs leave with
  clear flags, because a slip leaves two thirds of the misframed words valid
  and the window trips late (design review, finding R2). The bench runs for
  slips use window 16, threshold 4 and guard 15.
- Overrun rows and abandoned jobs are checked only as correct or erased,
  since their timing is left free by the specification.
- With eight engines, a drop of all 16 tracks took 454 cycles to its first
  output word at zero skew, against the bench's budget of 412, because the
  alignment buffers run out of bandwidth. Two, four and six engines pass.
  With two engines the margin is 63 to 90 cycles.
- Tracks count intervals modulo 8, so a track more than four intervals
  behind the others would be misjudged; skew is limited to 128 cycles, so
  this needs a fault well outside the specification.
