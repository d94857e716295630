# ============================================================================
# cases.mk
# Mutants held for an equivalence proof against the RTL
# ============================================================================

# Survivors of the sign-off mutant check; each must be proved, with every
# guarantee that its proof assumes. VARIANT=fix proves release 1.3's survivor
# on the patched copy instead.
MUTANT_PROOFS_BASE := align_writer_range_mask track_merge_final_active track_merge_final_active_guarantees \
                      counter_bank_misc_enable
MUTANT_PROOFS_FIX  := track_framer_post_load_read track_framer_post_load_guard \
                      track_framer_post_load_guard_e6
MUTANT_PROOFS      ?= $(if $(filter fix,$(VARIANT)),$(MUTANT_PROOFS_FIX),$(MUTANT_PROOFS_BASE))

# Each case names its patch (NAME.patch beside this file), the unit that
# holds the mutant and every register it can reach, the unit's clock and
# reset, and the method: checker for the equivalence checker, netlists for
# the equivalence checker on two netlists with the real clock gates (and the
# scan enable held low), pdr for the open model checker where the
# equivalence checker gives no answer. A pdr
# case's top is a harness that holds the mutated module and its mutant,
# renamed NAME_mutant, side by side and asserts that their outputs agree.
# Where such a harness assumes guarantees (environment_*) of the units that
# drive the mutated module, a property case proves them of those units.

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------

align_writer_range_mask.top     := align_writer
align_writer_range_mask.sources := rtl/tra_pkg.sv tests/cases/mutants/clock_gate_open.sv rtl/align_writer.sv
align_writer_range_mask.clock   := clock
align_writer_range_mask.reset   := reset_n
align_writer_range_mask.method  := checker

track_merge_final_active.top     := track_merge_guarded
track_merge_final_active.sources := rtl/tra_pkg.sv tests/cases/mutants/clock_gate_open.sv rtl/track_merge.sv \
                                    tests/cases/mutants/track_merge_guarded.sv
track_merge_final_active.mutated := rtl/track_merge.sv
track_merge_final_active.clock   := clock
track_merge_final_active.reset   := reset_n
track_merge_final_active.method  := pdr

# What the merge pair assumes, proved of the framers and the decoder
track_merge_final_active_guarantees.patch   := track_merge_final_active
track_merge_final_active_guarantees.top     := track_merge_source
track_merge_final_active_guarantees.sources := rtl/tra_pkg.sv tests/cases/mutants/clock_gate_open.sv rtl/codeword_decoder.sv rtl/forward_decoder.sv \
                                               rtl/track_framer.sv rtl/track_merge.sv \
                                               tests/cases/mutants/track_group_slice.sv \
                                               tests/cases/mutants/track_merge_source.sv
track_merge_final_active_guarantees.clock   := clock
track_merge_final_active_guarantees.reset   := reset_n
track_merge_final_active_guarantees.method  := property

# The same mutant with both merges on one copy of the framers, which PDR
# left undecided; kept to repeat that attempt
track_merge_final_active_pair.patch   := track_merge_final_active
track_merge_final_active_pair.top     := track_merge_pair
track_merge_final_active_pair.sources := rtl/tra_pkg.sv tests/cases/mutants/clock_gate_open.sv rtl/codeword_decoder.sv rtl/forward_decoder.sv \
                                         rtl/track_framer.sv rtl/track_merge.sv \
                                         tests/cases/mutants/track_merge_pair.sv
track_merge_final_active_pair.mutated := rtl/track_merge.sv
track_merge_final_active_pair.clock   := clock
track_merge_final_active_pair.reset   := reset_n
track_merge_final_active_pair.method  := pdr

# The same mutant under the equivalence checker, which gave no answer on the
# slice of decoder group 3; kept to repeat that attempt
track_merge_final_active_checker.patch   := track_merge_final_active
track_merge_final_active_checker.top     := track_group_slice
track_merge_final_active_checker.sources := rtl/tra_pkg.sv tests/cases/mutants/clock_gate_open.sv rtl/codeword_decoder.sv rtl/forward_decoder.sv \
                                            rtl/track_framer.sv rtl/track_merge.sv \
                                            tests/cases/mutants/track_group_slice.sv
track_merge_final_active_checker.clock   := clock
track_merge_final_active_checker.reset   := reset_n
track_merge_final_active_checker.method  := checker

# Release 1.1: the gate of the other counters held open. The counters load
# their own sum, which adds nothing without an event.
counter_bank_misc_enable.top     := counter_bank
counter_bank_misc_enable.sources := rtl/tra_pkg.sv rtl/clock_gate.sv rtl/counter_bank.sv
counter_bank_misc_enable.clock   := clock
counter_bank_misc_enable.reset   := reset_n
counter_bank_misc_enable.scan    := scan_enable
counter_bank_misc_enable.method  := netlists

# ----------------------------------------------------------------------------
# Release 1.3 survivor
# ----------------------------------------------------------------------------

# Survivor 102 in track 2's framer, split where the block reads the job
# fields. The pair compares the framer with its mutant, the fields shown only
# where they are read. The guard proves of the whole patched block that no
# read falls where they are hidden; its SRAM stand-ins give free read data.
track_framer_post_load_read.patch    := track_framer_post_load_unit
track_framer_post_load_read.top      := track_framer_read
track_framer_post_load_read.sources  := rtl/tra_pkg.sv rtl/clock_gate.sv rtl/track_framer.sv \
                                        tests/cases/mutants/track_framer_read.sv
track_framer_post_load_read.clock    := clock
track_framer_post_load_read.reset    := reset_n
track_framer_post_load_read.scan     := scan_enable
track_framer_post_load_read.method   := netlists

track_framer_post_load_guard.patch   := track_framer_post_load_unit
track_framer_post_load_guard.top     := track_framer_read_guard
track_framer_post_load_guard.sources := rtl/tra_pkg.sv tests/cases/mutants/clock_gate_open.sv tests/cases/mutants/sram_free.sv \
                                        tb/models/sg13g2_mux2_1.sv \
                                        rtl/abalone_tra.sv rtl/align_buffer_ram.sv rtl/align_writer.sv rtl/aligner.sv \
                                        rtl/codeword_decoder.sv rtl/counter_bank.sv rtl/event_serializer.sv \
                                        rtl/forward_decoder.sv rtl/pass_through.sv rtl/read_crossbar.sv \
                                        rtl/record_control.sv rtl/recovery_dispatcher.sv rtl/recovery_engine.sv \
                                        rtl/register_file.sv rtl/register_ring.sv rtl/reset_sync.sv rtl/ring_bridge.sv \
                                        rtl/ring_node.sv rtl/sync_cell.sv rtl/track_buffer_ram.sv rtl/track_framer.sv \
                                        rtl/track_merge.sv rtl/track_writer.sv \
                                        tests/cases/mutants/track_framer_read_guard.sv
track_framer_post_load_guard.model   := guard_model
track_framer_post_load_guard.clock   := clock
track_framer_post_load_guard.reset   := reset_n
track_framer_post_load_guard.method  := property

track_framer_post_load_guard_e6.patch   := track_framer_post_load_unit
track_framer_post_load_guard_e6.top     := track_framer_read_guard
track_framer_post_load_guard_e6.sources := $(track_framer_post_load_guard.sources)
track_framer_post_load_guard_e6.model   := guard_model
track_framer_post_load_guard_e6.defines := TRA_ENGINE_COUNT=6
track_framer_post_load_guard_e6.clock   := clock
track_framer_post_load_guard_e6.reset   := reset_n
track_framer_post_load_guard_e6.method  := property

# ----------------------------------------------------------------------------
# Mutants that change outputs, for seeing each method fail
# ----------------------------------------------------------------------------

# The gate of the other counters closed on a data set alone
counter_bank_misc_data_set.top     := counter_bank
counter_bank_misc_data_set.sources := $(counter_bank_misc_enable.sources)
counter_bank_misc_data_set.clock   := clock
counter_bank_misc_data_set.reset   := reset_n
counter_bank_misc_data_set.scan    := scan_enable
counter_bank_misc_data_set.method  := netlists

align_writer_range_mask_bit2.top     := align_writer
align_writer_range_mask_bit2.sources := $(align_writer_range_mask.sources)
align_writer_range_mask_bit2.clock   := clock
align_writer_range_mask_bit2.reset   := reset_n
align_writer_range_mask_bit2.method  := checker

track_merge_joined_count.top     := track_merge_guarded
track_merge_joined_count.sources := $(track_merge_final_active.sources)
track_merge_joined_count.mutated := rtl/track_merge.sv
track_merge_joined_count.clock   := clock
track_merge_joined_count.reset   := reset_n
track_merge_joined_count.method  := pdr

track_framer_join_index.top     := track_merge_source
track_framer_join_index.sources := $(track_merge_final_active_guarantees.sources)
track_framer_join_index.clock   := clock
track_framer_join_index.reset   := reset_n
track_framer_join_index.method  := property
track_framer_join_index.side    := mutant

# ----------------------------------------------------------------------------
# Mutants killed by the engine cases bench
# ----------------------------------------------------------------------------

# Each run names the bench test, its plusargs, the patch applied to a copy of
# rtl/ (none for the RTL as it stands) and whether the bench must pass or
# fail. The stash register has no reset: stash_start gives engine 0 a
# power-up value, and without it the register starts unknown.
MUTANT_BENCH_RUNS ?= rtl_stash rtl_stash_start3 rtl_deadline \
                     stash_low stash_low_start3 abandon_keep \
                     rtl_erased_counts erased_bit13 \
                     rtl_miss_parities rtl_miss_parities_ones erase_load erase_load_zeros erase_load_ones \
                     rtl_early_mark rtl_early_mark_ones cut_load cut_load_ones \
                     rtl_waiting_job rtl_waiting_job_ones post_load post_load_ones \
                     $(MUTANT_BENCH_E6_RUNS)

rtl_stash.test            := stash_boundary
rtl_stash.expect          := pass
rtl_stash_start3.test     := stash_boundary
rtl_stash_start3.plusargs := +stash_start=3
rtl_stash_start3.expect   := pass
rtl_deadline.test         := deadline
rtl_deadline.expect       := pass

stash_low.patch           := recovery_engine_stash_low
stash_low.test            := stash_boundary
stash_low.expect          := fail
stash_low_start3.patch    := recovery_engine_stash_low
stash_low_start3.test     := stash_boundary
stash_low_start3.plusargs := +stash_start=3
stash_low_start3.expect   := fail

abandon_keep.patch        := recovery_engine_abandon_keep
abandon_keep.test         := deadline
abandon_keep.expect       := fail

# ----------------------------------------------------------------------------
# Release 1.1 mutants killed by unit and case benches
# ----------------------------------------------------------------------------

# Every ERASED counter counted past 8,192 through the register ring, with
# erasures no faster than the aligner sends them
rtl_erased_counts.bench   := ring
rtl_erased_counts.test    := erased_counts
rtl_erased_counts.expect  := pass

erased_bit13.bench        := ring
erased_bit13.patch        := counter_bank_erased_bit13
erased_bit13.test         := erased_counts
erased_bit13.expect       := fail

# Track 0 misses the ends of intervals 0 and 3. The mutant never loads the
# erasure's word and parity, which have no reset, so the runs also start
# from all zeros and all ones: one of the two parities is wrong either way.
rtl_miss_parities.bench       := framing
rtl_miss_parities.test        := miss_parities
rtl_miss_parities.expect      := pass
rtl_miss_parities_ones.bench  := framing
rtl_miss_parities_ones.test   := miss_parities
rtl_miss_parities_ones.start  := 1
rtl_miss_parities_ones.expect := pass

erase_load.bench              := framing
erase_load.patch              := track_merge_erase_load
erase_load.test               := miss_parities
erase_load.expect             := fail
erase_load_zeros.bench        := framing
erase_load_zeros.patch        := track_merge_erase_load
erase_load_zeros.test         := miss_parities
erase_load_zeros.start        := 0
erase_load_zeros.expect       := fail
erase_load_ones.bench         := framing
erase_load_ones.patch         := track_merge_erase_load
erase_load_ones.test          := miss_parities
erase_load_ones.start         := 1
erase_load_ones.expect        := fail

# Track 9 finds a mark 6 to 16 bits early, a few cycles after it cuts
# codeword 239 and before the decoder of tracks 8 to 11 takes that codeword
rtl_early_mark.bench          := framing
rtl_early_mark.test           := early_mark
rtl_early_mark.expect         := pass
rtl_early_mark_ones.bench     := framing
rtl_early_mark_ones.test      := early_mark
rtl_early_mark_ones.start     := 1
rtl_early_mark_ones.expect    := pass

cut_load.bench                := framing
cut_load.patch                := track_framer_cut_load
cut_load.test                 := early_mark
cut_load.expect               := fail
cut_load_ones.bench           := framing
cut_load_ones.patch           := track_framer_cut_load
cut_load_ones.test            := early_mark
cut_load_ones.start           := 1
cut_load_ones.expect          := fail

# Track 2's job of a record's last interval still waits for an engine when
# the track finds the next record's sync mark, after a stall of c1_ready
# that lets the aligner end the record early
rtl_waiting_job.bench         := framing
rtl_waiting_job.test          := waiting_job
rtl_waiting_job.expect        := pass
rtl_waiting_job_ones.bench    := framing
rtl_waiting_job_ones.test     := waiting_job
rtl_waiting_job_ones.start    := 1
rtl_waiting_job_ones.expect   := pass

post_load.bench               := framing
post_load.patch               := track_framer_post_load
post_load.test                := waiting_job
post_load.expect              := fail
post_load_ones.bench          := framing
post_load_ones.patch          := track_framer_post_load
post_load_ones.test           := waiting_job
post_load_ones.start          := 1
post_load_ones.expect         := fail

# ----------------------------------------------------------------------------
# Six-engine derivative survivors
# ----------------------------------------------------------------------------

# Runs of the six-engine derivative's draw, each built with these defines on
# top of the variant's own. Each patch that plants a mutant of one engine
# copy adds an INDEX parameter to the engine for that copy alone.
MUTANT_BENCH_E6      := TRA_ENGINE_COUNT=6
MUTANT_BENCH_E6_RUNS := e6_rtl_same_cycle e6_head_read_two \
                        e6_rtl_slip_groups e6_back_group_bit1 e6_erase_top_bit5 e6_data_outstanding_hold \
                        e6_rtl_periodic_tail e6_return_next_bit34 \
                        e6_rtl_miss_parities e6_erase_load e6_rtl_waiting_job e6_post_load

# The patched copy's engines read nothing back from the alignment buffers,
# so these mutants of the read-back path have no code to plant in. The
# displaced-job bench and the raise of a negative-offset job exist only in
# the patched copy.
MUTANT_BENCH_READ_BACK := e6_head_read_two e6_back_group_bit1 e6_data_outstanding_hold e6_return_next_bit34
MUTANT_BENCH_DERIVATIVE := e6_rtl_derivative_erased e6_derivative_erased_bit13 \
                           e6_rtl_derivative_waves e6_derivative_raise e6_derivative_erase_top \
                           e6_rtl_derivative_pair e6_derivative_sibling_first \
                           e6_rtl_derivative_misses e6_derivative_pending_erase
MUTANT_BENCH_PATCHED   := e6_rtl_displaced e6_dispatcher_raise $(MUTANT_BENCH_DERIVATIVE)
ifneq ($(filter-out base,$(VARIANT)),)
MUTANT_BENCH_E6_RUNS := $(filter-out $(MUTANT_BENCH_READ_BACK),$(MUTANT_BENCH_E6_RUNS)) $(MUTANT_BENCH_PATCHED)
endif

# Survivor 6 of release 1.4: sixteen displaced jobs with a negative offset,
# some granted on position 5 after the writer has moved on
e6_rtl_displaced.bench           := displaced
e6_rtl_displaced.test            := all
e6_rtl_displaced.defines         := $(MUTANT_BENCH_E6)
e6_rtl_displaced.expect          := pass
e6_dispatcher_raise.bench        := displaced
e6_dispatcher_raise.patch        := dispatcher_raise_position5
e6_dispatcher_raise.test         := all
e6_dispatcher_raise.defines      := $(MUTANT_BENCH_E6)
e6_dispatcher_raise.expect       := fail

# Survivors 11, 6, 30 and 31 and control 94 of release 1.4 at the ports
# alone: every ERASED counter past 8,192 in a long record, waves of 16 jobs
# whose engines trip inside a burst, with most marks a bit early and some
# granted on position 5 after the writer has moved on, two jobs of each
# track buffer in turn granted in one cycle with the odd track's the older,
# and two missed marks on every track, one in each parity
e6_rtl_derivative_erased.bench       := derivative
e6_rtl_derivative_erased.test        := erased_counts
e6_rtl_derivative_erased.plusargs    := +case=erased_counts
e6_rtl_derivative_erased.defines     := $(MUTANT_BENCH_E6)
e6_rtl_derivative_erased.expect      := pass
e6_derivative_erased_bit13.bench     := derivative
e6_derivative_erased_bit13.patch     := counter_bank_erased_bit13
e6_derivative_erased_bit13.test      := erased_counts
e6_derivative_erased_bit13.plusargs  := +case=erased_counts
e6_derivative_erased_bit13.defines   := $(MUTANT_BENCH_E6)
e6_derivative_erased_bit13.expect    := fail

e6_rtl_derivative_waves.bench        := derivative
e6_rtl_derivative_waves.test         := engine_waves
e6_rtl_derivative_waves.plusargs     := +case=engine_waves
e6_rtl_derivative_waves.defines      := $(MUTANT_BENCH_E6)
e6_rtl_derivative_waves.expect       := pass
e6_derivative_raise.bench            := derivative
e6_derivative_raise.patch            := dispatcher_raise_position5
e6_derivative_raise.test             := engine_waves
e6_derivative_raise.plusargs         := +case=engine_waves
e6_derivative_raise.defines          := $(MUTANT_BENCH_E6)
e6_derivative_raise.expect           := fail
e6_derivative_erase_top.bench        := derivative
e6_derivative_erase_top.patch        := engine_erase_top_bit5
e6_derivative_erase_top.test         := engine_waves
e6_derivative_erase_top.plusargs     := +case=engine_waves
e6_derivative_erase_top.defines      := $(MUTANT_BENCH_E6)
e6_derivative_erase_top.expect       := fail

e6_rtl_derivative_pair.bench         := derivative
e6_rtl_derivative_pair.test          := pair_order
e6_rtl_derivative_pair.plusargs      := +case=pair_order
e6_rtl_derivative_pair.defines       := $(MUTANT_BENCH_E6)
e6_rtl_derivative_pair.expect        := pass
e6_derivative_sibling_first.bench    := derivative
e6_derivative_sibling_first.patch    := dispatcher_sibling_first
e6_derivative_sibling_first.test     := pair_order
e6_derivative_sibling_first.plusargs := +case=pair_order
e6_derivative_sibling_first.defines  := $(MUTANT_BENCH_E6)
e6_derivative_sibling_first.expect   := fail

e6_rtl_derivative_misses.bench       := derivative
e6_rtl_derivative_misses.test        := missed_marks
e6_rtl_derivative_misses.plusargs    := +case=missed_marks
e6_rtl_derivative_misses.defines     := $(MUTANT_BENCH_E6)
e6_rtl_derivative_misses.expect      := pass
e6_derivative_pending_erase.bench    := derivative
e6_derivative_pending_erase.patch    := track_merge_pending_erase
e6_derivative_pending_erase.test     := missed_marks
e6_derivative_pending_erase.plusargs := +case=missed_marks
e6_derivative_pending_erase.defines  := $(MUTANT_BENCH_E6)
e6_derivative_pending_erase.expect   := fail

# Survivor 4: engine 2's writes wait behind read-backs of other engines, and
# its first write misses the latency bound of an idle engine
e6_rtl_same_cycle.bench          := load
e6_rtl_same_cycle.test           := same_cycle
e6_rtl_same_cycle.defines        := $(MUTANT_BENCH_E6)
e6_rtl_same_cycle.expect         := pass
e6_head_read_two.bench           := load
e6_head_read_two.patch           := align_writer_head_read_two
e6_head_read_two.test            := same_cycle
e6_head_read_two.defines         := $(MUTANT_BENCH_E6)
e6_head_read_two.expect          := fail

# Survivors 26 and 31 and control 91: six displaced jobs at once, with
# read-backs from group 3 into group 2 on engines 3 and 5 and an erasure
# whose top has bit 5 clear on engine 4
e6_rtl_slip_groups.bench         := load
e6_rtl_slip_groups.test          := slip_groups
e6_rtl_slip_groups.defines       := $(MUTANT_BENCH_E6)
e6_rtl_slip_groups.expect        := pass
e6_back_group_bit1.bench         := load
e6_back_group_bit1.patch         := engine_back_group_bit1
e6_back_group_bit1.test          := slip_groups
e6_back_group_bit1.defines       := $(MUTANT_BENCH_E6)
e6_back_group_bit1.expect        := fail
e6_erase_top_bit5.bench          := load
e6_erase_top_bit5.patch          := engine_erase_top_bit5
e6_erase_top_bit5.test           := slip_groups
e6_erase_top_bit5.defines        := $(MUTANT_BENCH_E6)
e6_erase_top_bit5.expect         := fail
e6_data_outstanding_hold.bench   := load
e6_data_outstanding_hold.patch   := engine_data_outstanding_hold
e6_data_outstanding_hold.test    := slip_groups
e6_data_outstanding_hold.defines := $(MUTANT_BENCH_E6)
e6_data_outstanding_hold.expect  := fail

# Survivor 22: decisions that rest on the read-back compare, with engine 3's
# first read-backs queued two deep behind a stalled decoder
e6_rtl_periodic_tail.bench       := load
e6_rtl_periodic_tail.test        := periodic_tail
e6_rtl_periodic_tail.defines     := $(MUTANT_BENCH_E6)
e6_rtl_periodic_tail.expect      := pass
e6_return_next_bit34.bench       := load
e6_return_next_bit34.patch       := engine_return_next_bit34
e6_return_next_bit34.test        := periodic_tail
e6_return_next_bit34.defines     := $(MUTANT_BENCH_E6)
e6_return_next_bit34.expect      := fail

# Survivor 7 (dispatcher_even_older.patch), survivor 27 of release 1.4,
# changes only which port of a track buffer each of two jobs takes, and no
# bench run kills it. In the pair case it swaps the ports of the two jobs
# of each buffer with the same data, and moves the later job's end by a few
# cycles. The patch is kept to repeat the runs by hand.

# Controls 95 and 105, the base's survivors 94 and 102, at six engines
e6_rtl_miss_parities.bench       := framing
e6_rtl_miss_parities.test        := miss_parities
e6_rtl_miss_parities.defines     := $(MUTANT_BENCH_E6)
e6_rtl_miss_parities.expect      := pass
e6_erase_load.bench              := framing
e6_erase_load.patch              := track_merge_erase_load
e6_erase_load.test               := miss_parities
e6_erase_load.defines            := $(MUTANT_BENCH_E6)
e6_erase_load.expect             := fail
e6_rtl_waiting_job.bench         := framing
e6_rtl_waiting_job.test          := waiting_job
e6_rtl_waiting_job.defines       := $(MUTANT_BENCH_E6)
e6_rtl_waiting_job.expect        := pass
e6_post_load.bench               := framing
e6_post_load.patch               := track_framer_post_load
e6_post_load.test                := waiting_job
e6_post_load.defines             := $(MUTANT_BENCH_E6)
e6_post_load.expect              := fail
