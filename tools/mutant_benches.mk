# ============================================================================
# mutant_benches.mk
# Engine cases bench on the RTL and on mutant copies
# ============================================================================

MUTANT_BENCH_BUILD := build/mutant-benches
MUTANT_BENCH_TOP   := engine_cases_tb

.PHONY: mutant-benches $(addprefix mutant-bench-,$(MUTANT_BENCH_RUNS))

# $(call mutant_bench_sources,DIR): the simulation sources with the RTL taken
# from DIR, or from rtl/ when DIR is empty
mutant_bench_sources = $(if $(1),$(patsubst rtl/%,$(1)/rtl/%,$(SIM_RTL)),$(SIM_RTL)) \
                       tb/tra_model_pkg.sv tb/$(MUTANT_BENCH_TOP).sv

# A run passes its expectation when the bench ends as the case says: pass on
# the RTL as it stands, fail on a patched copy. A patch that does not apply
# without fuzz, or a bench that does not build, fails the run either way.
$(addprefix mutant-bench-,$(MUTANT_BENCH_RUNS)): mutant-bench-%:
	@mkdir -p $(MUTANT_BENCH_BUILD)
	@dir=$(MUTANT_BENCH_BUILD)/$*; log=$$dir.log; start=$$(date +%s); \
	copy=""; built=1; \
	if [ -n "$($*.patch)" ]; then \
	  copy=$$dir; rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $$dir < $(MUTANT_CASES)/$($*.patch).patch || built=0; \
	fi; \
	if [ $$built = 1 ]; then \
	  $(SIM_TOOL) sim $(SIM_FLAGS) --top $(MUTANT_BENCH_TOP) --seed 1 \
	    $(call mutant_bench_sources,$(if $($*.patch),$(MUTANT_BENCH_BUILD)/$*)) \
	    +test=$($*.test) $($*.plusargs) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then result=pass; \
	  elif grep -q '^BENCH FAIL' $$log; then result=fail; \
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
