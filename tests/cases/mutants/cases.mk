# ============================================================================
# cases.mk
# Mutants held for an equivalence proof against the RTL
# ============================================================================

# Survivors of the sign-off mutant check; each must be proved
MUTANT_PROOFS ?= align_writer_range_mask track_merge_final_active

# Each case names its patch (NAME.patch beside this file), the unit that
# holds the mutant and every register it can reach, the unit's clock and
# reset, and the method: checker for the equivalence checker, pdr for the
# open model checker where the equivalence checker gives no answer. A pdr
# case's top is a harness that holds the mutated module and its mutant,
# renamed NAME_mutant, side by side and asserts that their outputs agree.

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------

align_writer_range_mask.top     := align_writer
align_writer_range_mask.sources := rtl/tra_pkg.sv rtl/align_writer.sv
align_writer_range_mask.clock   := clock
align_writer_range_mask.reset   := reset_n
align_writer_range_mask.method  := checker

track_merge_final_active.top     := track_merge_pair
track_merge_final_active.sources := rtl/tra_pkg.sv rtl/codeword_decoder.sv rtl/forward_decoder.sv \
                                    rtl/track_framer.sv rtl/track_merge.sv \
                                    tests/cases/mutants/track_merge_pair.sv
track_merge_final_active.mutated := rtl/track_merge.sv
track_merge_final_active.clock   := clock
track_merge_final_active.reset   := reset_n
track_merge_final_active.method  := pdr

# The same mutant under the equivalence checker, which gave no answer on the
# slice of decoder group 3; kept to repeat that attempt
track_merge_final_active_checker.patch   := track_merge_final_active
track_merge_final_active_checker.top     := track_group_slice
track_merge_final_active_checker.sources := rtl/tra_pkg.sv rtl/codeword_decoder.sv rtl/forward_decoder.sv \
                                            rtl/track_framer.sv rtl/track_merge.sv \
                                            tests/cases/mutants/track_group_slice.sv
track_merge_final_active_checker.clock   := clock
track_merge_final_active_checker.reset   := reset_n
track_merge_final_active_checker.method  := checker

# ----------------------------------------------------------------------------
# Mutants that change outputs, for seeing each method fail
# ----------------------------------------------------------------------------

align_writer_range_mask_bit2.top     := align_writer
align_writer_range_mask_bit2.sources := $(align_writer_range_mask.sources)
align_writer_range_mask_bit2.clock   := clock
align_writer_range_mask_bit2.reset   := reset_n
align_writer_range_mask_bit2.method  := checker

track_merge_joined_count.top     := track_merge_pair
track_merge_joined_count.sources := $(track_merge_final_active.sources)
track_merge_joined_count.mutated := rtl/track_merge.sv
track_merge_joined_count.clock   := clock
track_merge_joined_count.reset   := reset_n
track_merge_joined_count.method  := pdr
