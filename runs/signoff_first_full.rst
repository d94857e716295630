.. ============================================================================
.. signoff_first_full.rst
.. First whole sign-off runs on the routed layout
.. ============================================================================

=====================================
Sign-off: first whole runs
=====================================

1 Run on commit 4407ed2
=======================

The sign-off command was run in full (``signoff run
signoff/abalone_tra.toml``, both modes ``func`` and ``shift``, the kit's
main DRC rules without the extra ones) on the routed database and GDS of
commit 4407ed2, with an empty pending list. It took 19 min 42 s. The
verdict was SIGNOFF FAIL, with 25 checks passed and five failed. The lines
below are taken from its log.

::

    PASS  structure    6 of 6 items passed, 71 s
    PASS  bench        16 of 16 items passed, 171 s
    PASS  crossings    8 of 8 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 187 s
    FAIL  parasitics   0 of 3 items passed, 240 s
            fail slow_1p08V_125C: 64 of 125741 loaded nets have no or partial
            parasitics (unrouted or open?): scan_in[0], scan_in[10], ...
    FAIL  electrical   18 of 19 items passed, 246 s
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: rst_ring_n
    PASS  slack        39 of 39 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  clocks       16 of 16 items passed, 548 s
    ERROR power        0 of 1 items passed, 670 s
            error run: the parasitics do not fit the layout
            (net scan_out\[13\]_buffer not found)
    ERROR ir           0 of 1 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  routing      6 of 6 items passed, 927 s
    PASS  rtl          7 of 7 items passed, 951 s
    PASS  lvs          11 of 11 items passed, 1145 s
    PASS  drc          3 of 3 items passed, 1168 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for abalone_tra-base

The table below gives the main timing figures of that run, with parasitics
extracted by the command from the layout.

=====================  ==========  ==========  ==========
Mode, slack (ns)       Slow        Typical     Fast
=====================  ==========  ==========  ==========
func, setup            +0.137      +2.606      +3.332
func, hold             +0.196      +0.110      +0.045
shift, setup           +1.661      +4.095      +5.441
shift, hold            +0.196      +0.110      +0.045
=====================  ==========  ==========  ==========

The clock check of the command read 2.22 ns of mean ``clk_core`` latency at
the slow corner, 0.328 ns of skew, 0.116 ns of port skew and 59 ps of clock
slew at the typical corner.

Three faults of the flow caused the failures, and each was mended at commit
c5b4264.

* The port buffers of the scan chains were named after their ports, as
  ``scan_in[0]_buffer``. Parasitics files read the brackets as a bus bit, so
  the 64 nets on those buffers had no parasitics, and the power and drop
  runs stopped on the same names. The buffers are now named
  ``scan_in_0_buffer``.
* The placement stage takes out the buffer chains of the resets before
  repair, starting from the first driver behind them. For ``rst_ring_n``,
  whose synchronizer flops sit on the port's net, that took out the port
  buffer too. A buffer on a port's net is now kept.
* ``runs/signoff.csv`` had no row, because no run had been recorded.

An earlier start of the run on the layout of commit 4fa3166 was stopped after a few
minutes, because its structure check found two drivers on every scan
output. The constant that drove ``scan_out`` before stitching stayed in the
design on a net named after the port. Commit 4407ed2 removes it.

2 Run on the layout of commit c5b4264
=====================================

The layout was built again from commit d39139a, whose flow scripts are
those of commit c5b4264, and the sign-off command was run in full on it
(``signoff run signoff/abalone_tra.toml --record``, both modes, the kit's
main DRC rules without the extra ones) with an empty pending list. It took
16 min 51 s. The verdict was SIGNOFF PASS, with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable. A clean checkout
of commit 1133c50 built the same final DEF and GDS (SHA-256 618e2899... and
d4c7b917..., as the run's report lists them). An earlier run on the same
layout on another machine had written ``runs/signoff.csv`` with the same
figures; its log was lost with that machine. The lines below are taken from
the log of the run described here.

::

    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  slack        39 of 39 items passed, 287 s
    PASS  clocks       16 of 16 items passed, 560 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 609 s
    PASS  ir           2 of 2 items passed, 694 s
            note: static, with ideal supplies: VDD over its 27 pin shapes
            on TopMetal1; VSS over its 28 pin shapes on TopMetal1
    PASS  routing      6 of 6 items passed, 712 s
    PASS  rtl          7 of 7 items passed, 799 s
            note: not a full proof: 12 of 59284 compare points rest on
            20000 random cycles (u_aligner.overrun_count[1], ...)
    PASS  lvs          11 of 11 items passed, 887 s
    PASS  drc          3 of 3 items passed, 1003 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS abalone_tra-base: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

=====================  ==========  ==========  ==========
Mode, slack (ns)       Slow        Typical     Fast
=====================  ==========  ==========  ==========
func, setup            +0.231      +2.851      +3.441
func, hold             +0.222      +0.133      +0.081
shift, setup           +0.709      +3.551      +5.172
shift, hold            +0.222      +0.133      +0.081
=====================  ==========  ==========  ==========

The worst setup path runs from the read data of a track buffer
(``B_DOUT[31]``) to its capture register, and the worst hold path from the
alignment writer's mask register to an alignment buffer's ``A_BM`` pin, at
the fast corner. The clock check of the command read 2.035 ns of mean
``clk_core`` latency at the slow corner, 0.239 ns of skew, 0.075 ns of port
skew and 54 ps of clock slew at the typical corner. Power on the workload
run was 124.2 mW at the typical corner, and the static drop 0.110% on
``VDD`` and 0.062% on ``VSS``.

The same verdict came from ``make signoff`` at commit 1133c50 with its
Makefile comment changed, in 21 min 9 s, which also built the hand-off
views and ran the project's own checks, all of which passed.
