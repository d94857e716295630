# ============================================================================
# scan_flush.mk
# Scan chain flush of the final netlist
# ============================================================================

SCAN_NETLIST ?= build/flow/final.v
SCAN_CHAINS  ?= build/flow/reports/6_scan_chains.txt
SCAN_BUILD   ?= build/scan_flush
SCAN_LOG      = $(SCAN_BUILD)/scan_flush.log

SCAN_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MEMORIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SOURCES  = $(SCAN_CELLS)/sg13g2_udp.v \
                $(SCAN_CELLS)/sg13g2_stdcell.v \
                $(SCAN_MEMORIES)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SCAN_MEMORIES)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SCAN_MEMORIES)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SCAN_MEMORIES)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_NETLIST) \
                $(TB_DIR)/scan_flush_tb.sv

# The cells run without their specify blocks, so the netlist is simulated
# with zero delays from an unknown start. The build is capped at 4 threads.
SCAN_SIM_FLAGS := -nospecify --build-threads 4

.PHONY: scan-flush

# The simulate macro accepts any line with PASSED, so the run passes only
# where the bench ends in BENCH PASS and all 16 chains report ok.
scan-flush:
	@mkdir -p $(SCAN_BUILD)
	@rm -f $(SCAN_LOG) $(SCAN_BUILD)/scan_flush.time
	@for input in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  [ -s $$input ] || { echo "scan-flush: missing input $$input"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(call simulate,scan_flush_tb,$(SCAN_SIM_FLAGS) $(SCAN_SOURCES),+chains=$(SCAN_CHAINS),$(SCAN_LOG)); \
	status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(SCAN_BUILD)/scan_flush.time; \
	grep -E '^(chain |INPUT ERROR|WATCHDOG|BENCH )' $(SCAN_LOG); \
	cat $(SCAN_BUILD)/scan_flush.time; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(SCAN_LOG) && ! grep -q 'BENCH FAIL' $(SCAN_LOG) && \
	   [ "$$(grep -cE '^chain +[0-9]+ .* ok$$' $(SCAN_LOG))" -eq 16 ]; then \
	  echo "scan-flush: pass"; \
	else \
	  tail -n 20 $(SCAN_LOG); \
	  echo "scan-flush: FAIL, see $(SCAN_LOG)"; \
	  exit 1; \
	fi
