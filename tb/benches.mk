# ============================================================================
# benches.mk
# Own benches of recovery load and resets
# ============================================================================

# A variant's logs carry its defines, so that runs at two and six engines
# keep their own
bench_empty :=
bench_space := $(bench_empty) $(bench_empty)
BENCH_VARIANT = $(if $(RTL_DEFINES),_$(subst =,_,$(subst $(bench_space),_,$(strip $(RTL_DEFINES)))))

LOAD_BENCH_SOURCES  = $(SIM_RTL) tb/tra_model_pkg.sv tb/recovery_load_tb.sv
RESET_BENCH_SOURCES = $(SIM_RTL) tb/tra_model_pkg.sv tb/reset_traffic_tb.sv

.PHONY: same-cycle-bench full-drop-bench reset-bench

# Six jobs posted in one cycle onto six idle engines. Run it with
# RTL_DEFINES=TRA_ENGINE_COUNT=6; with fewer engines the bench fails.
same-cycle-bench:
	@mkdir -p $(SIM_LOGS)
	@$(call simulate,recovery_load_tb,$(LOAD_BENCH_SOURCES),+test=same_cycle,$(SIM_LOGS)/same_cycle$(BENCH_VARIANT).log) \
	  || { grep -E '^(\[.*\] FAIL|FIGURE|BENCH)' $(SIM_LOGS)/same_cycle$(BENCH_VARIANT).log; false; }
	@grep -E '^FIGURE' $(SIM_LOGS)/same_cycle$(BENCH_VARIANT).log

# All 16 tracks drop with displaced marks, with c1_ready high and with the
# previous data set held into the jobs
full-drop-bench:
	@mkdir -p $(SIM_LOGS)
	@$(call simulate,recovery_load_tb,$(LOAD_BENCH_SOURCES),+test=full_drop,$(SIM_LOGS)/full_drop$(BENCH_VARIANT).log) \
	  || { grep -E '^(\[.*\] FAIL|FIGURE|BENCH)' $(SIM_LOGS)/full_drop$(BENCH_VARIANT).log; false; }
	@grep -E '^FIGURE' $(SIM_LOGS)/full_drop$(BENCH_VARIANT).log

# Core reset and ring reset alone in mid-traffic, each followed by an access
# in the first cycle that the specification allows
RESET_TESTS := core_reset ring_reset
reset-bench:
	@mkdir -p $(SIM_LOGS)
	@failed=""; \
	for test in $(RESET_TESTS); do \
	  log=$(SIM_LOGS)/reset_$${test}$(BENCH_VARIANT).log; \
	  if $(call simulate,reset_traffic_tb,$(RESET_BENCH_SOURCES),+test=$$test,$$log); then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL"; grep -E '^(\[.*\] FAIL|BENCH)' $$log; failed="$$failed $$test"; \
	  fi; \
	  grep -E '^FIGURE' $$log || true; \
	done; \
	[ -z "$$failed" ]

# c1_ready low in data set 1 of a 12-interval record at zero skew, at the
# backlog limit and one cycle past it: 13,348 and 13,349 cycles from word 0,
# 13,350 and 13,351 from word 600
STALL_LIMIT_LOG = $(SIM_LOGS)/stall_limit$(BENCH_VARIANT).log

.PHONY: stall-limit-bench
stall-limit-bench:
	@mkdir -p $(SIM_LOGS)
	@$(call simulate,stall_limit_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/stall_limit_tb.sv,,$(STALL_LIMIT_LOG)) \
	  || { grep -E '^(\[.*\] FAIL|FIGURE|BENCH)' $(STALL_LIMIT_LOG); false; }
	@grep -E '^FIGURE' $(STALL_LIMIT_LOG)

# c1_ready low for 13,189 cycles of data set 1 in a 12-interval record at
# seven skews that span 128 cycles, low from the end of data set 0
STALL_SKEW_LOG = $(SIM_LOGS)/stall_skew$(BENCH_VARIANT).log

.PHONY: stall-skew-bench
stall-skew-bench:
	@mkdir -p $(SIM_LOGS)
	@$(call simulate,stall_skew_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/stall_skew_tb.sv,,$(STALL_SKEW_LOG)) \
	  || { grep -E '^(CASE|\[.*\] FAIL|FIGURE|BENCH)' $(STALL_SKEW_LOG); false; }
	@grep -E '^(CASE|FIGURE)' $(STALL_SKEW_LOG)

# One bit deleted early in interval 1 on every track at W 16 H 16 G 15,
# W 8 H 8 G 0 and W 32 H 32 G 15, so that 16 displaced jobs decide every
# codeword, with c1_ready high and with data set 0 held into the jobs
DISPLACED_JOBS_LOG = $(SIM_LOGS)/displaced_jobs$(BENCH_VARIANT).log

.PHONY: displaced-jobs-bench
displaced-jobs-bench:
	@mkdir -p $(SIM_LOGS)
	@$(call simulate,displaced_jobs_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/displaced_jobs_tb.sv,,$(DISPLACED_JOBS_LOG)) \
	  || { grep -E '^(CASE|\[.*\] FAIL|FIGURE|BENCH)' $(DISPLACED_JOBS_LOG); false; }
	@grep -E '^(CASE|FIGURE)' $(DISPLACED_JOBS_LOG)

# Missed marks after a loss, losses at a track's end, a leading track's
# missed closing mark and sync marks while the record end waits, on the
# patched copy. Each case runs alone, so an RTL assertion fails only its own
# case, and a case passes only if its run also exits cleanly. Set
# RECORD_CASES on the command line to run some of them.
RECORD_CASES ?= loss_miss_track0 loss_miss_track4 loss_miss_track8 loss_miss_track12 loss_miss_first_bit \
                closing_miss_losses resync_miss_losses \
                leading_miss_track0_lead40 leading_miss_track6_lead64 leading_miss_track11_lead100 \
                leading_miss_track15_lead52 \
                waiting_marks_16 waiting_marks_24 waiting_marks_32 waiting_marks_mixed

.PHONY: record-cases-bench
record-cases-bench:
	@mkdir -p $(SIM_LOGS)
	@failed=""; \
	for name in $(RECORD_CASES); do \
	  log=$(SIM_LOGS)/record_cases_$${name}$(BENCH_VARIANT).log; \
	  if $(call simulate,record_cases_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/record_cases_tb.sv,+case=$$name,$$log); then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL"; grep -E '^(\[.*\] FAIL|FAIL|ERROR|BENCH)' $$log | head -n 30; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "record-cases-bench failed:$$failed"; exit 1; fi

# Rows of the long-stall table and the least gaps between records, each
# case in a run of its own. Set RECORD_FIGURES on the command line to run
# some of them.
RECORD_FIGURES ?= stall_skew_13300 stall_16000 stall_set0_12000 stall_set0_14000 stall_to_close \
                  gap_clean gap_full_drop gap_stall

.PHONY: record-figures-bench
record-figures-bench:
	@mkdir -p $(SIM_LOGS)
	@failed=""; \
	for name in $(RECORD_FIGURES); do \
	  log=$(SIM_LOGS)/record_figures_$${name}$(BENCH_VARIANT).log; \
	  if $(call simulate,record_figures_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/record_figures_tb.sv,+case=$$name,$$log); then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL"; grep -E '^(\[.*\] FAIL|ERROR|BENCH)' $$log | head -n 30; failed="$$failed $$name"; \
	  fi; \
	  grep -E '^FIGURE' $$log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "record-figures-bench failed:$$failed"; exit 1; fi

# ERASED past 8,192 on every track, waves of 16 jobs of both offset signs
# whose engines trip inside a burst, with c1_ready high and with the
# previous data set held into the jobs, the two jobs of each track buffer
# granted in one cycle, the odd track's the older, and two missed marks on
# every track, one in each parity. Each case runs alone; set
# DERIVATIVE_CASES on the command line to run some of them.
DERIVATIVE_CASES ?= erased_counts engine_waves engine_waves_held pair_order missed_marks

.PHONY: derivative-cases-bench
derivative-cases-bench:
	@mkdir -p $(SIM_LOGS)
	@failed=""; \
	for name in $(DERIVATIVE_CASES); do \
	  log=$(SIM_LOGS)/derivative_cases_$${name}$(BENCH_VARIANT).log; \
	  start=$$(date +%s); \
	  if $(call simulate,derivative_cases_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/derivative_cases_tb.sv,+case=$$name,$$log); then \
	    echo "$$name: pass, $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "$$name: FAIL"; grep -E '^(\[.*\] FAIL|FAIL|BENCH)' $$log | head -n 30; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "derivative-cases-bench failed:$$failed"; exit 1; fi
