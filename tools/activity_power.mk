# ============================================================================
# activity_power.mk
# Power of a layout from one bench run's activity
# ============================================================================

ACTIVITY_RUN     ?= full_drop
ACTIVITY_RESULTS ?= $(BUILD)
ACTIVITY_BUILD    = build/activity_power/$(notdir $(ACTIVITY_RESULTS))_$(ACTIVITY_RUN)

ACTIVITY_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ACTIVITY_MEMORIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ACTIVITY_SOURCES  = $(ACTIVITY_CELLS)/sg13g2_udp.v \
                    $(ACTIVITY_CELLS)/sg13g2_stdcell.v \
                    $(ACTIVITY_MEMORIES)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                    $(ACTIVITY_MEMORIES)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(ACTIVITY_MEMORIES)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(ACTIVITY_MEMORIES)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(ACTIVITY_BUILD)/layout.v \
                    $(TB_DIR)/power/layout_shell.sv \
                    $(RTL_DIR)/tra_pkg.sv $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/abalone_tra_tb.sv

.PHONY: activity-power

# The final netlist runs one bench run without delays, and its activity is
# written as SAIF. The run must pass, and the power report must annotate
# nearly every pin, or the target fails.
activity-power:
	@rm -f $(ACTIVITY_BUILD)/power.txt*
	@mkdir -p $(ACTIVITY_BUILD)
	@for input in $(ACTIVITY_RESULTS)/final.v $(ACTIVITY_RESULTS)/final.odb $(ACTIVITY_RESULTS)/final.spef; do \
	  [ -s $$input ] || { echo "activity-power: missing input $$input"; exit 1; }; \
	done
	perl -pe 's/^module abalone_tra \(/module abalone_tra_layout (/' $(ACTIVITY_RESULTS)/final.v > $(ACTIVITY_BUILD)/layout.v
	grep -q '^module abalone_tra_layout (' $(ACTIVITY_BUILD)/layout.v
	$(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --seed 1 -nospecify --build-threads 4 --top abalone_tra_tb \
	  $(ACTIVITY_SOURCES) +test=$(ACTIVITY_RUN) +seed=1 +period_ns=8 \
	  --activity $(ACTIVITY_BUILD)/activity.saif --activity-scope abalone_tra_tb.dut.u_layout \
	  > $(ACTIVITY_BUILD)/simulation.log 2>&1
	grep -qx 'BENCH PASS' $(ACTIVITY_BUILD)/simulation.log
	$(PYTHON_EXE) flow/saif_activity.py $(ACTIVITY_BUILD)/activity.saif abalone_tra_tb/dut/u_layout 8 \
	  $(ACTIVITY_BUILD)/activity.tcl
	ACTIVITY_LIST=$(ACTIVITY_BUILD)/activity.tcl \
	ACTIVITY_REPORT=$(ACTIVITY_BUILD)/power.txt FLOW_RESULTS=$(ACTIVITY_RESULTS) \
	  $(call route,flow/activity_power.tcl,$(ACTIVITY_BUILD)/power.log) > /dev/null
	@cat $(ACTIVITY_BUILD)/power.txt.annotation $(ACTIVITY_BUILD)/power.txt.power
