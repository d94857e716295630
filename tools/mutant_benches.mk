# ============================================================================
# mutant_benches.mk
# Unit and case benches on the RTL and on mutant copies
# ============================================================================

MUTANT_BENCH_BUILD ?= build/mutant-benches

.PHONY: mutant-benches $(addprefix mutant-bench-,$(MUTANT_BENCH_RUNS))

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# A run names its bench (engine unless it says otherwise); each bench gives
# its top, its sources around the RTL and the lines of its verdict
engine.top      := engine_cases_tb
engine.sources   = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/engine_cases_tb.sv
engine.pass     := ^BENCH PASS
engine.fail     := ^BENCH FAIL

ring.top        := register_ring_tb
ring.sources     = --timescale 1ps/1ps $(RING_RTL) $(TB_DIR)/register_ring_tb.sv
ring.pass       := ^register_ring_tb PASSED
ring.fail       := register_ring_tb FAILED

framing.top     := framing_cases_tb
framing.sources  = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/framing_cases_tb.sv
framing.pass    := ^BENCH PASS
framing.fail    := ^BENCH FAIL

displaced.top   := displaced_jobs_tb
displaced.sources = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/displaced_jobs_tb.sv
displaced.pass  := ^BENCH PASS
displaced.fail  := ^BENCH FAIL

derivative.top     := derivative_cases_tb
derivative.sources  = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/derivative_cases_tb.sv
derivative.pass    := ^BENCH PASS
derivative.fail    := ^BENCH FAIL

load.top        := recovery_load_tb
load.sources     = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/recovery_load_tb.sv
load.pass       := ^BENCH PASS
load.fail       := ^BENCH FAIL

# A run with a start (0, 1 or random:SEED) begins with every register of the
# design in two states at that value, instead of unknown
mutant_bench_start = $(if $($(1).start),--two-state=$($(1).start) --two-state-module abalone_tra)

# A run with defines (TRA_ENGINE_COUNT=6) builds the RTL and the bench with
# them on top of the variant's own
mutant_bench_defines = $(addprefix -D,$($(1).defines))

# $(call mutant_bench_sources,BENCH,DIR): the bench's sources with the RTL
# taken from DIR, or from the variant's RTL when DIR is empty
mutant_bench_sources = $(if $(2),$(patsubst $(RTL_DIR)/%,$(2)/rtl/%,$($(1).sources)),$($(1).sources))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes its expectation when the bench ends as the case says: pass on
# the RTL as it stands, fail on a patched copy. A patch that does not apply
# without fuzz, or a bench that does not build, fails the run either way.
$(addprefix mutant-bench-,$(MUTANT_BENCH_RUNS)): mutant-bench-%:
	@mkdir -p $(MUTANT_BENCH_BUILD)
	@dir=$(MUTANT_BENCH_BUILD)/$*; log=$$dir.log; start=$$(date +%s); \
	copy=""; built=1; \
	if [ -n "$($*.patch)" ]; then \
	  copy=$$dir; rm -rf $$dir && mkdir -p $$dir && cp -r $(RTL_DIR) $$dir/rtl && \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $$dir < $(MUTANT_CASES)/$($*.patch).patch || built=0; \
	fi; \
	if [ $$built = 1 ]; then \
	  $(SIM_TOOL) sim $(SIM_FLAGS) --top $($(or $($*.bench),engine).top) --seed 1 $(call mutant_bench_start,$*) $(call mutant_bench_defines,$*) \
	    $(call mutant_bench_sources,$(or $($*.bench),engine),$(if $($*.patch),$(MUTANT_BENCH_BUILD)/$*)) \
	    +test=$($*.test) $($*.plusargs) > $$log 2>&1; \
	  if grep -q '$($(or $($*.bench),engine).pass)' $$log; then result=pass; \
	  elif grep -q '$($(or $($*.bench),engine).fail)' $$log; then result=fail; \
	  else result="no verdict"; fi; \
	else result="patch not applied"; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$result" = "$($*.expect)" ]; then verdict="as expected"; else verdict="NOT AS EXPECTED"; fi; \
	echo "$* $($*.test) $$seconds s: bench $$result, expected $($*.expect): $$verdict" | tee $$dir.verdict

mutant-benches:
	@mkdir -p $(MUTANT_BENCH_BUILD)
	@rm -f $(addprefix $(MUTANT_BENCH_BUILD)/,$(addsuffix .verdict,$(MUTANT_BENCH_RUNS)))
	@for run in $(MUTANT_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory mutant-bench-$$run MUTANT_BENCH_RUNS="$(MUTANT_BENCH_RUNS)"; \
	done
	@cat $(addprefix $(MUTANT_BENCH_BUILD)/,$(addsuffix .verdict,$(MUTANT_BENCH_RUNS))) 2>/dev/null \
	  > $(MUTANT_BENCH_BUILD)/summary.txt; \
	met=$$(grep -c ': as expected$$' $(MUTANT_BENCH_BUILD)/summary.txt); \
	echo "mutant-benches: $$met of $(words $(MUTANT_BENCH_RUNS)) runs as expected"; \
	[ $$met -eq $(words $(MUTANT_BENCH_RUNS)) ]
