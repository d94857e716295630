.. ============================================================================
.. mutant_benches.rst
.. Engine cases bench against the RTL and its mutants
.. ============================================================================

==========================
Engine cases bench runs
==========================

1 Bench
=======

``tb/engine_cases_tb.sv`` drives the whole block from the detector inputs
with records that the reference model plays, at the reset settings (``W``
16, ``H`` 2, ``G`` 15), and checks every C1 word against the model. Each
test holds exactly one job, so engine 0 takes it, and the bench checks that
engine 0 started it. The counters are read in place in the counter bank,
because the ring's read path is covered by the top-level testbench. The
bench ends in BENCH PASS or BENCH FAIL.

``stash_boundary`` deletes a bit at codeword 100 of track 5 in interval 3
and chooses the pairs from there to 137 so that the misframed forward words
are valid up to 135 and invalid at 136 and 137. The forward window trips at
``D`` = 137, a displaced job follows, and its own window trips at 97, which
erases up to 127. Since ``D`` = 4w + 1, the engine holds codewords 139 and
138 until the word ends with 137 and 136, and that write carries only the
held lanes, with its low mask bound taken from ``stash_low``. The bench
requires codeword 138 to differ from what the same lane held two data sets
before, so that a lost lane shows at C1.

``deadline`` invalidates codewords 100 and 101 of track 9 in interval 1,
which declares a loss at ``D`` = 101 with ``L`` = 71, and the mark is found
in place. The engines never wait on ``c1_ready`` (specification, section
4.3), so the bench forces engine 0's ``read_launch`` low for the whole job,
as if the track buffer never answered, and releases it at the abandon. The
job then decides only what the writer's last words hold. The bench checks
that the abandon comes 1,792 cycles after the cycle that carries the mark's
last bit, that the data set starts after it, that the lanes of track 9 fit
a job that decided 239 down to a codeword no lower than 235 (specification,
sections 4.3 and 5), and that ``JOBS_POSTED``, ``JOBS_ABANDONED``,
``DATA_SETS``, ``LOSSES`` and ``ERASED`` match.

2 Runs
======

``make mutant-benches`` runs each case of ``tests/cases/mutants/cases.mk``
and fails unless every run ends as the case expects: BENCH PASS on the RTL
as it stands, BENCH FAIL on a copy of ``rtl/`` under
``build/mutant-benches`` patched without fuzz. The stash register has no
reset, so the bench runs from a clean reset with it unknown, or with a
power-up value set before reset (``+stash_start=N``). The table below gives
the runs of the target at commit eabdadb, in the simulator with four
states. The whole target took 2.6 s of wall time.

=================  ==============  ========================================  ==============  ====
Run                Test            RTL                                       Bench           Time
=================  ==============  ========================================  ==============  ====
rtl_stash          stash_boundary  as it stands                              pass            1 s
rtl_stash_start3   stash_boundary  as it stands, stash power-up 3            pass            0 s
rtl_deadline       deadline        as it stands                              pass            0 s
stash_low          stash_boundary  ``recovery_engine_stash_low.patch``       fail, expected  1 s
stash_low_start3   stash_boundary  the same, stash power-up 3                fail, expected  0 s
abandon_keep       deadline        ``recovery_engine_abandon_keep.patch``    fail, expected  1 s
=================  ==============  ========================================  ==============  ====

The RTL run of ``deadline`` printed::

    FIGURE deadline_abandon_cycles 1792
    FIGURE deadline_decided_from 236

The mutant's patch removes the load of ``stash_low``, which is survivor 110
of the sign-off mutant check (``a_fire`` stuck at 0 in the logic of
``stash_low``, engine 0). The patch changes every engine, but the bench's
only job runs on engine 0. From a clean reset the register stays unknown,
the write mask of the held lanes is unknown, and the bench fails::

    FAIL data set 3 word 554: xXXxed2c1f6a1d18 0000, expected fcdbed2c1f6a1d18 0000

With a power-up value of 3 the write leaves out lane 2, and codeword 138
leaves with the data of two data sets before::

    FAIL data set 3 word 554: 3d94ed2c1f6a1d18 0000, expected fcdbed2c1f6a1d18 0000

``recovery_engine_abandon_keep.patch`` is a deliberate fault that makes an
abandoned job erase nothing. The deadline run fails on it::

    FAIL track 9: lanes of the abandoned job fit no boundary from 235 to 240 (found -1, L 71)

3 What rests on reasoning
=========================

* With power-up values 0, 1 and 2 the mutant passes ``stash_boundary``
  (run by hand on the patched copy, not part of the target). These values
  are argued to change no output. The correct value is 2 or 3, the value
  only sets the low bound of the write that carries the held lanes, and
  the extra or missing lanes of 0, 1 or 2 lie at or below ``D``, where the
  engine's flags decide. A flag is clear there only where the written
  backward result equals the forward result already in the lane. A lane
  below ``L`` would need ``D - L`` under 3, and ``D - L`` is at least
  ``W - 1 + G`` with ``W`` of 4 or more. No proof of this was run.
* The deadline run covers one job that decided four codewords from the
  history. A job abandoned in the middle of its reads, a trip in the cycle
  of the abandon and two jobs on one track buffer at the deadline are not
  run.
* The force on ``read_launch`` stands for a fault. No input sequence that
  the specification allows reaches the deadline.
