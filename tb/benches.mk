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
