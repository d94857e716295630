# ============================================================================
# Makefile
# Build of abalone_tra from RTL to placement
# ============================================================================

# Installed kit and flow platform, where the environment names neither
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE       ?= python3

include tools/tools.mk
include tools/scan_flush.mk
include tools/equiv.mk
include tools/eco_equiv.mk
include tools/mutant_proofs.mk
include tools/release_equiv.mk
include tools/activity_power.mk
include tools/mutant_benches.mk
include tb/benches.mk

# The own benches' sources follow the variant's copy of tb/
LOAD_BENCH_SOURCES  = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/recovery_load_tb.sv
RESET_BENCH_SOURCES = $(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/reset_traffic_tb.sv

# The base of release 1.2 by default, from rtl/ and tb/ as released.
# VARIANT=fix lays out the base's patched copy into its own folder, and
# VARIANT=e6 builds the six-engine derivative from the same patched copy.
VARIANT  ?= base
FIX_SRC  := build/fix-src
ifeq ($(VARIANT),base)
BUILD       ?= build/flow
CONFIG      := signoff/abalone_tra.toml
SDC_NAME    := abalone_tra
LEVEL       := abalone_tra
RTL_DEFINES :=
RTL_DIR     := rtl
TB_DIR      := tb
else ifeq ($(VARIANT),fix)
BUILD       ?= build/fix
CONFIG      := signoff/abalone_tra_fix.toml
SDC_NAME    := abalone_tra
LEVEL       := abalone_tra
RTL_DEFINES :=
RTL_DIR     := $(FIX_SRC)/rtl
TB_DIR      := $(FIX_SRC)/tb
else ifeq ($(VARIANT),e6)
BUILD       ?= build/e6
CONFIG      := signoff/abalone_tra_e6.toml
SDC_NAME    := abalone_tra_e6
LEVEL       := abalone_tra_e6
RTL_DEFINES := TRA_ENGINE_COUNT=6
RTL_DIR     := $(FIX_SRC)/rtl
TB_DIR      := $(FIX_SRC)/tb
else
$(error unknown VARIANT $(VARIANT))
endif
export FLOW_VARIANT := $(VARIANT)
export FLOW_RESULTS := $(BUILD)
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
REPORTS  := $(BUILD)/reports
EARLY    := build/signoff-early$(if $(filter-out base,$(VARIANT)),-$(VARIANT))

# The patched copy holds the released files and any that the patch adds
FIX_PATCHES := eco/record_end_rtl.patch eco/record_end_tb.patch eco/six_engine_tb.patch
FIX_ADDED   := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' eco/record_end_rtl.patch 2>/dev/null)
RTL_FILES   := $(sort $(wildcard rtl/*.sv) $(if $(filter-out rtl,$(RTL_DIR)),$(FIX_ADDED)))
RTL      := $(RTL_DIR)/tra_pkg.sv $(filter-out $(RTL_DIR)/tra_pkg.sv,$(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_FILES)))
SDC      := constraints/$(SDC_NAME)_func.sdc constraints/$(SDC_NAME)_shift.sdc
SETTINGS := flow/settings.tcl flow/load.tcl tools/tools.mk $(wildcard flow/settings_$(VARIANT).tcl)

.PHONY: all synth floorplan scan pdn global_place stitch place report picture \
        floorplan_picture doc-images cts groute droute final gds gds_picture handoff \
        check early clean-flow FORCE
.DELETE_ON_ERROR:

all: report picture check

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes. The hash file
# keeps its date otherwise, because a fresh checkout dates every source anew.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# $(call stage,NAME,COMMAND)
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) && echo "$$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time
	@cat $(LOGS)/$(1).time
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

INPUTS_synth := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(BUILD)/defines.txt
$(BUILD)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_DEFINES)" > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
$(STAMPS)/synth.sha256: $(BUILD)/defines.txt $(if $(filter-out rtl,$(RTL_DIR)),$(FIX_SRC)/patched.sha256)
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	$(call stage,1_synth,$(call synthesize,$(BUILD),constraints/$(SDC_NAME)_func.sdc,flat,$(RTL)) > $(LOGS)/1_synth.log 2>&1)
	$(call stage,1_synth_units,$(call synthesize,$(BUILD),constraints/$(SDC_NAME)_func.sdc,units,$(RTL)) > $(LOGS)/1_synth_units.log 2>&1)

INPUTS_floorplan := $(BUILD)/1_synth.v flow/floorplan.tcl $(SDC) $(SETTINGS)
$(STAMPS)/floorplan.sha256: $(BUILD)/1_synth.v
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call stage,2_floorplan,$(call route,flow/floorplan.tcl,$(LOGS)/2_floorplan.log) > /dev/null)

INPUTS_scan := $(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS)
$(STAMPS)/scan.sha256: $(BUILD)/2_floorplan.odb
$(BUILD)/3_scan.odb: $(STAMPS)/scan.sha256
	$(call stage,3_scan,$(call route,flow/scan_swap.tcl,$(LOGS)/3_scan.log) > /dev/null)

INPUTS_pdn := $(BUILD)/3_scan.odb flow/pdn.tcl $(SETTINGS)
$(STAMPS)/pdn.sha256: $(BUILD)/3_scan.odb
$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha256
	$(call stage,4_pdn,$(call route,flow/pdn.tcl,$(LOGS)/4_pdn.log) > /dev/null)

INPUTS_global_place := $(BUILD)/4_pdn.odb flow/place_global.tcl $(SETTINGS)
$(STAMPS)/global_place.sha256: $(BUILD)/4_pdn.odb
$(BUILD)/5_global_place.odb: $(STAMPS)/global_place.sha256
	$(call stage,5_global_place,$(call route,flow/place_global.tcl,$(LOGS)/5_global_place.log) > /dev/null)

INPUTS_stitch := $(BUILD)/5_global_place.odb flow/scan_stitch.tcl $(SETTINGS)
$(STAMPS)/stitch.sha256: $(BUILD)/5_global_place.odb
$(BUILD)/6_stitch.odb: $(STAMPS)/stitch.sha256
	$(call stage,6_stitch,$(call route,flow/scan_stitch.tcl,$(LOGS)/6_stitch.log) > /dev/null)

INPUTS_place := $(BUILD)/6_stitch.odb flow/place_detail.tcl $(SETTINGS)
$(STAMPS)/place.sha256: $(BUILD)/6_stitch.odb
$(BUILD)/7_place.odb: $(STAMPS)/place.sha256
	$(call stage,7_place,$(call route,flow/place_detail.tcl,$(LOGS)/7_place.log) > /dev/null)

INPUTS_report := $(BUILD)/7_place.odb flow/report_place.tcl $(SETTINGS)
$(STAMPS)/report.sha256: $(BUILD)/7_place.odb
$(REPORTS)/7_place.wns.txt: $(STAMPS)/report.sha256
	$(call stage,7_report,$(call route,flow/report_place.tcl,$(LOGS)/7_report.log) > /dev/null)

INPUTS_picture := $(BUILD)/7_place.odb flow/picture.tcl $(SETTINGS)
$(STAMPS)/picture.sha256: $(BUILD)/7_place.odb
$(REPORTS)/7_place.png: $(STAMPS)/picture.sha256
	$(call stage,7_picture,PICTURE_STAGE=7_place $(call view,flow/picture.tcl,$(LOGS)/7_picture.log))

INPUTS_cts := $(BUILD)/7_place.odb flow/cts.tcl $(SETTINGS)
$(STAMPS)/cts.sha256: $(BUILD)/7_place.odb
$(BUILD)/8_cts.odb: $(STAMPS)/cts.sha256
	$(call stage,8_cts,CTS_EXTRA_ARGS="$(CTS_TOOL_ARGS)" $(call route,flow/cts.tcl,$(LOGS)/8_cts.log) > /dev/null)

INPUTS_groute := $(BUILD)/8_cts.odb flow/route_global.tcl $(SETTINGS)
$(STAMPS)/groute.sha256: $(BUILD)/8_cts.odb
$(BUILD)/9_groute.odb: $(STAMPS)/groute.sha256
	$(call stage,9_groute,$(call route,flow/route_global.tcl,$(LOGS)/9_groute.log) > /dev/null)
	@$(call groute_gate,$(LOGS)/9_groute.log,$(REPORTS)/9_groute.summary.txt) || { rm -f $@; false; }

INPUTS_droute := $(BUILD)/9_groute.odb flow/route_detail.tcl $(SETTINGS)
$(STAMPS)/droute.sha256: $(BUILD)/9_groute.odb
$(BUILD)/10_route.odb: $(STAMPS)/droute.sha256
	$(call stage,10_route,$(call route,flow/route_detail.tcl,$(LOGS)/10_route.log) > /dev/null)

INPUTS_finish := $(BUILD)/10_route.odb flow/finish.tcl $(SETTINGS)
$(STAMPS)/finish.sha256: $(BUILD)/10_route.odb
$(BUILD)/final.odb: $(STAMPS)/finish.sha256
	$(call stage,11_final,$(call route,flow/finish.tcl,$(LOGS)/11_final.log) > /dev/null)

# The finishing stage writes final.def beside final.odb; the empty rule lets a
# parallel make find the DEF before the stage has run
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

INPUTS_gds := $(BUILD)/final.def flow/gds_merge.py flow/gds_kit_cells.py
$(STAMPS)/gds.sha256: $(BUILD)/final.odb
$(BUILD)/final.gds: $(STAMPS)/gds.sha256
	$(call stage,gds,$(PYTHON_EXE) flow/gds_merge.py --def $(BUILD)/final.def --out $@ > $(LOGS)/gds.log 2>&1 || (cat $(LOGS)/gds.log; false))
	@grep -E '^(PASS|FAIL)' $(LOGS)/gds.log
	@$(PYTHON_EXE) flow/gds_kit_cells.py --gds $@ > $(LOGS)/gds_kit_cells.log 2>&1 || (cat $(LOGS)/gds_kit_cells.log; false)
	@grep -E '^(moved|PASS|FAIL)' $(LOGS)/gds_kit_cells.log

INPUTS_gds_picture := $(BUILD)/final.gds flow/gds_picture.py
$(STAMPS)/gds_picture.sha256: $(BUILD)/final.gds
$(REPORTS)/final_gds.png: $(STAMPS)/gds_picture.sha256
	$(call stage,gds_picture,$(PYTHON_EXE) flow/gds_picture.py --gds $(BUILD)/final.gds --png $@ > $(LOGS)/gds_picture.log 2>&1 || (cat $(LOGS)/gds_picture.log; false))

# README pictures: the floorplan at placement, the global route's congestion
# and the routed layout; the derivative's carry its level in their names
IMAGE_SUFFIX := $(if $(filter e6,$(VARIANT)),_e6,$(if $(filter fix,$(VARIANT)),_fix))
doc-images: $(REPORTS)/floorplan.png $(REPORTS)/congestion.png $(REPORTS)/final.png
	cp $(REPORTS)/floorplan.png doc/images/floorplan$(IMAGE_SUFFIX).png
	cp $(REPORTS)/congestion.png doc/images/congestion$(IMAGE_SUFFIX).png
	cp $(REPORTS)/final_small.png doc/images/layout$(IMAGE_SUFFIX).png

SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
INPUTS_congestion_picture := $(BUILD)/9_groute.def flow/congestion_picture.py
$(STAMPS)/congestion_picture.sha256: $(BUILD)/9_groute.odb
$(REPORTS)/congestion.png: $(STAMPS)/congestion_picture.sha256
	$(call stage,congestion_picture,$(PYTHON_EXE) flow/congestion_picture.py --def $(BUILD)/9_groute.def \
	  --congestion $(REPORTS)/9_groute.congestion.rpt --lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --png $@ > $(LOGS)/congestion_picture.log 2>&1 \
	  || (cat $(LOGS)/congestion_picture.log; false))

INPUTS_floorplan_picture := $(BUILD)/7_place.odb flow/floorplan_picture.tcl $(SETTINGS)
$(STAMPS)/floorplan_picture.sha256: $(BUILD)/7_place.odb
$(REPORTS)/floorplan.png: $(STAMPS)/floorplan_picture.sha256
	$(call stage,floorplan_picture,$(call view,flow/floorplan_picture.tcl,$(LOGS)/floorplan_picture.log))

INPUTS_final_picture := $(BUILD)/final.odb flow/picture.tcl $(SETTINGS)
$(STAMPS)/final_picture.sha256: $(BUILD)/final.odb
$(REPORTS)/final.png: $(STAMPS)/final_picture.sha256
	$(call stage,final_picture,PICTURE_STAGE=final $(call view,flow/picture.tcl,$(LOGS)/final_picture.log))

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
scan:         $(BUILD)/3_scan.odb
pdn:          $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
stitch:       $(BUILD)/6_stitch.odb
place:        $(BUILD)/7_place.odb
report:       $(REPORTS)/7_place.wns.txt
picture:      $(REPORTS)/7_place.png $(REPORTS)/final.png $(REPORTS)/floorplan.png $(REPORTS)/congestion.png
floorplan_picture: $(REPORTS)/floorplan.png
cts:          $(BUILD)/8_cts.odb
groute:       $(BUILD)/9_groute.odb
droute:       $(BUILD)/10_route.odb
final:        $(BUILD)/final.odb
gds:          $(BUILD)/final.gds
gds_picture:  $(REPORTS)/final_gds.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed design; always run
check: $(BUILD)/7_place.odb
	$(call stage,check,$(call view,checks/floorplan_check.tcl,$(LOGS)/check.log) || (cat $(LOGS)/check.log; false))
	@grep -E '^(PASS|FAIL)' $(LOGS)/check.log

# Constraints and taps of the placed design against the sign-off limits
early: $(BUILD)/7_place.odb
	signoff run $(CONFIG) --early $(BUILD)/7_place.def --out $(EARLY)

clean-flow:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v

# ----------------------------------------------------------------------------
# Own benches and integration
# ----------------------------------------------------------------------------

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_RTL     := $(RTL) \
               $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(TB_DIR)/models/sg13g2_slgcp_1.sv $(TB_DIR)/models/sg13g2_mux2_1.sv
SIM_LOGS    := build/sim
RING_RTL    := $(addprefix $(RTL_DIR)/,tra_pkg.sv sync_cell.sv reset_sync.sv ring_node.sv ring_bridge.sv \
               register_file.sv counter_bank.sv register_ring.sv clock_gate.sv) $(TB_DIR)/models/sg13g2_slgcp_1.sv $(TB_DIR)/models/sg13g2_mux2_1.sv

.PHONY: recovery-bench ring-bench four-state bench-all bench-random defect-stats signoff-function signoff-fix-function signoff ci

# Recovery latency of both tracks of two track buffers (tracks 2, 3, 14, 15)
recovery-bench:
	@mkdir -p $(SIM_LOGS)
	$(call simulate,recovery_path_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/recovery_path_tb.sv,,$(SIM_LOGS)/recovery_path.log)
	@grep -E '^FIGURE recovery_latency' $(SIM_LOGS)/recovery_path.log

# Register ring on its own
ring-bench:
	@mkdir -p $(SIM_LOGS)
	$(call simulate,register_ring_tb,--timescale 1ps/1ps $(RING_RTL) $(TB_DIR)/register_ring_tb.sv,,$(SIM_LOGS)/register_ring.log)

# Four-state run through both resets; the bench asserts that no control
# output is unknown once its domain is out of reset
four-state:
	@mkdir -p $(SIM_LOGS)
	$(call simulate,abalone_tra_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/abalone_tra_tb.sv,+test=core_reset +seed=1 +period_ns=8,$(SIM_LOGS)/four_state.log)

# Every run of the top-level bench in the project's simulator
BENCH_TESTS := workload full_drop max_skew c1_stall slips edges buffer_pair \
               core_reset ring_reset registers missed_marks random
bench-all:
	@mkdir -p $(SIM_LOGS)
	@for test in $(BENCH_TESTS); do \
	  $(call simulate,abalone_tra_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/abalone_tra_tb.sv,+test=$$test +seed=1 +period_ns=8,$(SIM_LOGS)/bench_$$test.log) \
	    && echo "$$test: pass" || { echo "$$test: FAIL"; exit 1; }; \
	done

# Every run of the top-level bench from random two-state register starts of
# the design, one pass for each start seed; all runs go, and the target fails
# if any of them failed
RANDOM_STARTS := 1 2
bench-random:
	@mkdir -p $(SIM_LOGS)
	@failed=""; \
	for start in $(RANDOM_STARTS); do \
	  for test in $(BENCH_TESTS); do \
	    $(call simulate_random,abalone_tra_tb,$(SIM_RTL) $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/abalone_tra_tb.sv,+test=$$test +seed=1 +period_ns=8,$(SIM_LOGS)/random_start$${start}_$$test.log,abalone_tra,$$start) \
	      && echo "$$test, start $$start: pass" || { echo "$$test, start $$start: FAIL"; failed="$$failed $$test/$$start"; }; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-random failed:$$failed"; exit 1; fi

# Wrong clear pairs and erasures that one defect class leaves, on the
# reference model alone; DEFECT_ARGS takes the settings, rules and checks
DEFECT_CLASS ?= slip
DEFECT_COUNT ?= 100000
DEFECT_SEED  ?= 1
DEFECT_ARGS  ?=
DEFECT_LOG   ?= $(SIM_LOGS)/defect_stats_$(DEFECT_CLASS)_$(DEFECT_SEED).log
defect-stats:
	@mkdir -p $(SIM_LOGS)
	@$(call simulate,defect_stats_tb,$(RTL_DIR)/tra_pkg.sv $(TB_DIR)/tra_model_pkg.sv $(TB_DIR)/defect_stats_tb.sv,+class=$(DEFECT_CLASS) +count=$(DEFECT_COUNT) +seed=$(DEFECT_SEED) $(DEFECT_ARGS),$(DEFECT_LOG)) \
	  || { grep -E '^( +class|RESULT|FAIL|BENCH)' $(DEFECT_LOG); false; }
	@grep -E '^ +class|^RESULT|^BENCH' $(DEFECT_LOG)

# Lock, design, bench, coverage and mutants through the sign-off command
signoff-function:
	signoff run signoff/abalone_tra.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# The same for the base's patched copy of release 1.3
signoff-fix-function: fix-source
	signoff run signoff/abalone_tra_fix.toml --only lock,design,bench,coverage,mutants --out build/signoff-fix-function

ci:
	checks/ci.sh

# The patched base and its timing ECO, the derivative, their hand-off views,
# the project's own checks of what the sign-off command does not measure,
# the command's release run of the three layouts and their report sets.
# Every part runs; the target fails when any of them fails or when a verdict
# is not SIGNOFF PASS.
SIGNOFF_LOGS  := build/signoff-make
SIGNOFF_FLAGS ?= --release
FIX_CHECKS    := fix-final fix-gds fix-picture fix-handoff fix-check fix-recovery-bench fix-four-state \
                 fix-clock-check fix-scan-flush fix-equiv fix-gate-report fix-mutant-benches fix-mutant-proofs \
                 fix-stall-limit-bench fix-stall-skew-bench fix-displaced-jobs-bench fix-record-cases-bench \
                 fix-record-figures-bench fix-derivative-cases-bench fix-reset-bench fix-activity-power
ECO_FIX_CHECKS := fix-eco fix-eco-gate fix-eco-equiv fix-eco-clock-check fix-eco-scan-flush fix-eco-handoff \
                  fix-eco-activity-power
E6_CHECKS     := e6-final e6-gds e6-picture e6-handoff e6-check e6-recovery-bench e6-four-state \
                 e6-same-cycle-bench e6-full-drop-bench e6-reset-bench e6-stall-limit-bench e6-stall-skew-bench \
                 e6-displaced-jobs-bench e6-record-cases-bench e6-record-figures-bench e6-derivative-cases-bench \
                 e6-clock-check e6-scan-flush e6-gate-report e6-activity-power

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for target in $(FIX_CHECKS) $(ECO_FIX_CHECKS) $(E6_CHECKS); do \
	  echo "== make $$target"; \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 \
	    && echo "   pass" || { echo "   FAIL, see $(SIGNOFF_LOGS)/$$target.log"; failed="$$failed $$target"; }; \
	done; \
	for config in abalone_tra_fix abalone_tra_eco_fix abalone_tra_e6; do \
	  echo "== signoff run signoff/$$config.toml $(SIGNOFF_FLAGS)"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$config.log; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$config.log | grep -q "^SIGNOFF PASS " || failed="$$failed $$config"; \
	done; \
	for target in fix-handoff-reports fix-eco-handoff-reports e6-handoff-reports; do \
	  echo "== make $$target"; \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 \
	    && echo "   pass" || { echo "   FAIL, see $(SIGNOFF_LOGS)/$$target.log"; failed="$$failed $$target"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS for the patched base, its timing ECO and the six-engine derivative, and every own check passed"

# The six-engine derivative: each e6-TARGET is TARGET with VARIANT=e6, and
# the checks that keep a folder of their own get the derivative's
E6_OVERRIDES := VARIANT=e6 SIM_LOGS=build/sim/e6 CLOCK_CHECK=build/clock_check/e6 \
                SCAN_NETLIST=build/e6/final.v SCAN_CHAINS=build/e6/reports/6_scan_chains.txt \
                SCAN_BUILD=build/scan_flush/e6 BASE_SIGNOFF_REPORT=build/signoff/abalone_tra_e6/report.json

e6-%: fix-source
	@$(MAKE) --no-print-directory $(E6_OVERRIDES) $*

# The base's patched copy: each fix-TARGET is TARGET on its RTL, benches and
# layout, and fix-eco-TARGET the timing ECO's TARGET on that layout, in
# folders of their own
FIX_OVERRIDES := VARIANT=fix SIM_LOGS=build/sim/fix MUTANT_BENCH_BUILD=build/mutant-benches/fix \
                 CLOCK_CHECK=build/clock_check/fix SCAN_NETLIST=build/fix/final.v \
                 SCAN_CHAINS=build/fix/reports/6_scan_chains.txt SCAN_BUILD=build/scan_flush/fix \
                 EQUIV=build/equiv_fix EQUIV_NETLIST=build/fix/final.v \
                 ECO_EQUIV=build/eco_equiv_fix ECO_EQUIV_FROZEN=build/fix/final.v ECO_EQUIV_NETLIST=build/eco-fix/final.v \
                 BASE_SIGNOFF_REPORT=build/signoff/abalone_tra-fix/report.json \
                 ECO_SIGNOFF_REPORT=build/signoff/abalone_tra-eco-fix/report.json

fix-%: fix-source
	@$(MAKE) --no-print-directory $(FIX_OVERRIDES) $*

# ----------------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------------

include checks/clock_tree.mk

# Clock gates of the final layout by kind: enable slack and clock arrivals
.PHONY: gate-report
gate-report: $(BUILD)/final.odb
	$(call route,flow/gate_report.tcl,$(LOGS)/gate_report.log) > /dev/null
	@cat $(REPORTS)/11_final.clock_gates.txt

# Stricter copy of the kit's antenna deck on the final GDS. It takes half an
# hour or more and stays out of CI.
# Cells that the flow adds after synthesis, by kind, and the share of the
# crossbar's read buses (e6-cell-growth for the derivative)
.PHONY: cell-growth
cell-growth: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/cell_growth.py --def $(BUILD)/final.def --synth $(BUILD)/1_synth.v --out $(BUILD)/reports/cell_growth.txt
	@cat $(BUILD)/reports/cell_growth.txt

.PHONY: antenna-strict
antenna-strict: $(BUILD)/final.gds
	$(PYTHON_EXE) checks/antenna_strict.py --gds $(BUILD)/final.gds --def $(BUILD)/final.def \
	  --out build/antenna_strict/$(VARIANT) --threads $(THREADS)

# The kit's DRC deck with its extra rules on one revision's GDS, on one core
# and outside CI (make drc-extra DRC_RESULTS=build/eco). Density is left to
# the chip, since the block draws no fill.
DRC_RESULTS ?= $(BUILD)
.PHONY: drc-extra
drc-extra: $(DRC_RESULTS)/final.gds
	$(PYTHON_EXE) checks/drc_extra.py --gds $(DRC_RESULTS)/final.gds \
	  --out build/drc_extra/$(notdir $(DRC_RESULTS)) --threads 1

# ----------------------------------------------------------------------------
# Timing ECO on the frozen base
# ----------------------------------------------------------------------------

# The timing ECO of the patched copy's layout keeps a folder of its own
ECO          := $(if $(filter fix,$(VARIANT)),build/eco-fix,build/eco)
ECO_LOGS     := $(ECO)/logs
ECO_STAMPS   := $(ECO)/stamps
ECO_SDC      := eco/abalone_tra_func.sdc eco/abalone_tra_shift.sdc
ECO_SETTINGS := eco/settings.tcl $(ECO_SDC) $(SETTINGS)

.PHONY: eco eco-pins eco-repair eco-route eco-final eco-gds eco-budgets pin-order

$(ECO_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# $(call eco_stage,NAME,SCRIPT); each stage reads the frozen base from BUILD
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "== eco $(1)"
	@start=$$(date +%s); FLOW_RESULTS=$(ECO) ECO_BASE=$(BUILD) \
	  $(call route,$(2),$(ECO_LOGS)/$(1).log) > /dev/null \
	  && echo "$$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/$(1).time \
	  || { tail -n 20 $(ECO_LOGS)/$(1).log; false; }
	@cat $(ECO_LOGS)/$(1).time
endef

INPUTS_eco_pins := $(BUILD)/final.odb eco/pins.tcl $(ECO_SETTINGS)
$(ECO_STAMPS)/eco_pins.sha256: $(BUILD)/final.odb
$(ECO)/1_pins.odb: $(ECO_STAMPS)/eco_pins.sha256
	$(call eco_stage,1_pins,eco/pins.tcl)

INPUTS_eco_repair := $(ECO)/1_pins.odb eco/repair.tcl $(ECO_SETTINGS)
$(ECO_STAMPS)/eco_repair.sha256: $(ECO)/1_pins.odb
$(ECO)/2_repair.odb: $(ECO_STAMPS)/eco_repair.sha256
	$(call eco_stage,2_repair,eco/repair.tcl)

# The route runs on held wiring read from the DEF, and the splice reads the
# joined layout back into the database
INPUTS_eco_route := $(ECO)/2_repair.odb eco/route.tcl eco/splice.tcl eco/held_nets.py $(ECO_SETTINGS)
$(ECO_STAMPS)/eco_route.sha256: $(ECO)/2_repair.odb
$(ECO)/3_route.odb: $(ECO_STAMPS)/eco_route.sha256
	$(call eco_stage,3_route,eco/route.tcl)
	$(call eco_stage,3_splice,eco/splice.tcl)

# The final stage writes final.def and final.v beside final.odb
$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb ;

INPUTS_eco_final := $(ECO)/3_route.odb $(BUILD)/final.def eco/final.tcl $(ECO_SETTINGS)
$(ECO_STAMPS)/eco_final.sha256: $(ECO)/3_route.odb
$(ECO)/final.odb: $(ECO_STAMPS)/eco_final.sha256
	$(call eco_stage,4_final,eco/final.tcl)

INPUTS_eco_gds := $(ECO)/final.def flow/gds_merge.py flow/gds_kit_cells.py
$(ECO_STAMPS)/eco_gds.sha256: $(ECO)/final.odb
$(ECO)/final.gds: $(ECO_STAMPS)/eco_gds.sha256
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO)/final.def --out $@ > $(ECO_LOGS)/gds.log 2>&1 || (cat $(ECO_LOGS)/gds.log; false)
	@grep -E '^(PASS|FAIL)' $(ECO_LOGS)/gds.log
	@$(PYTHON_EXE) flow/gds_kit_cells.py --gds $@ > $(ECO_LOGS)/gds_kit_cells.log 2>&1 || (cat $(ECO_LOGS)/gds_kit_cells.log; false)
	@grep -E '^(moved|PASS|FAIL)' $(ECO_LOGS)/gds_kit_cells.log

eco-pins:   $(ECO)/1_pins.odb
eco-repair: $(ECO)/2_repair.odb
eco-route:  $(ECO)/3_route.odb
eco-final:  $(ECO)/final.odb
eco-gds:    $(ECO)/final.gds
eco:        eco-gds pin-order eco-budgets
	@cat $(ECO)/reports/4_final.changes.txt $(ECO)/reports/4_final.summary.txt

# Clock-tree check of the ECO's layout, beside the base's
.PHONY: eco-clock-check
eco-clock-check: $(ECO)/final.odb
	$(MAKE) --no-print-directory -j3 clock-check CLOCK_CHECK_DEF=$(ECO)/final.def CLOCK_CHECK=$(CLOCK_CHECK)/eco

# Power of the ECO from the full-drop run's activity
.PHONY: eco-activity-power
eco-activity-power: $(ECO)/final.odb
	$(MAKE) --no-print-directory activity-power ACTIVITY_RESULTS=$(ECO)

# Scan flush of the ECO's netlist. The ECO keeps every flop and its chain
# order, so the base's chain table describes its chains.
.PHONY: eco-scan-flush
eco-scan-flush: $(ECO)/final.v
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO)/final.v SCAN_BUILD=$(SCAN_BUILD)/eco

# Router, antennas, slack at both corners, the count of changed cells and
# the wiring of untouched nets
.PHONY: eco-gate
eco-gate: $(ECO)/final.odb
	checks/eco_gate.sh $(ECO) $(BUILD)

# Pin order tables of the base and the ECO; the pass-through outputs keep
# their order, edge, layer and gaps
build/%/pin_order.csv: build/%/final.def checks/pin_order.py
	$(PYTHON_EXE) checks/pin_order.py --def $< --out $@

pin-order: $(BUILD)/pin_order.csv $(ECO)/pin_order.csv
	$(PYTHON_EXE) checks/pin_order.py --compare $^ --ports 'pass_out_*'
	$(PYTHON_EXE) checks/pin_order.py --gaps $^

# Port budgets of the ECO's constraints against the base's, in both modes
ECO_BUDGET_SDC ?= eco
eco-budgets:
	tclsh checks/eco_budgets.tcl constraints $(ECO_BUDGET_SDC) $(BUILD)/final.v

# ----------------------------------------------------------------------------
# Hand-off views and reports of the base and the ECO
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

.PHONY: eco-handoff handoff-reports eco-handoff-reports \
        $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODES:%=handoff-sdc-%) \
        $(HANDOFF_CORNERS:%=eco-handoff-%) $(HANDOFF_MODES:%=eco-handoff-sdc-%)

# $(call handoff_session,RESULTS,SDC,NAME,SETTING); SETTING picks a corner
# (HANDOFF_CORNER) or a mode (HANDOFF_MODE), NAME the log
define handoff_session
	@mkdir -p $(1)/logs $(1)/handoff
	@echo "== handoff $(3), $(1)"
	@start=$$(date +%s); HANDOFF_DB=$(1)/final.odb HANDOFF_DIR=$(1)/handoff HANDOFF_SDC=$(2) $(4) \
	  $(call route,flow/handoff.tcl,$(1)/logs/handoff_$(3).log) > /dev/null \
	  && echo "$$(( $$(date +%s) - start )) s" > $(1)/logs/handoff_$(3).time \
	  || { tail -n 20 $(1)/logs/handoff_$(3).log; false; }
	@cat $(1)/logs/handoff_$(3).time
endef

# $(call handoff_copy,RESULTS,LEVEL); a derivative's views take its level
# name in place of the top module's
define handoff_copy
	cp $(1)/final.gds $(1)/handoff/$(2).gds
	cp $(1)/pin_order.csv $(1)/handoff/$(2)_pin_order.csv
	$(if $(filter-out abalone_tra,$(2)),$(PYTHON_EXE) flow/handoff_level.py --dir $(1)/handoff --old abalone_tra --new $(2))
	@ls -l $(1)/handoff
endef

# Base
$(HANDOFF_CORNERS:%=handoff-%): handoff-%: $(BUILD)/final.odb
	$(call handoff_session,$(BUILD),constraints/$(SDC_NAME)_func.sdc,$*,HANDOFF_CORNER=$*)

$(HANDOFF_MODES:%=handoff-sdc-%): handoff-sdc-%: $(BUILD)/final.odb
	$(call handoff_session,$(BUILD),constraints/$(SDC_NAME)_$*.sdc,sdc_$*,HANDOFF_MODE=$*)

handoff: $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODES:%=handoff-sdc-%) $(BUILD)/final.gds $(BUILD)/pin_order.csv
	$(call handoff_copy,$(BUILD),$(LEVEL))

# ECO
$(HANDOFF_CORNERS:%=eco-handoff-%): eco-handoff-%: $(ECO)/final.odb
	$(call handoff_session,$(ECO),eco/abalone_tra_func.sdc,$*,HANDOFF_CORNER=$*)

$(HANDOFF_MODES:%=eco-handoff-sdc-%): eco-handoff-sdc-%: $(ECO)/final.odb
	$(call handoff_session,$(ECO),eco/abalone_tra_$*.sdc,sdc_$*,HANDOFF_MODE=$*)

eco-handoff: $(HANDOFF_CORNERS:%=eco-handoff-%) $(HANDOFF_MODES:%=eco-handoff-sdc-%) $(ECO)/final.gds $(ECO)/pin_order.csv
	$(call handoff_copy,$(ECO),abalone_tra)

# Figures of a revision from its last whole sign-off run and the clock
# check of its own layout. The ECO's clock check keeps a folder of its own:
#   make clock-check CLOCK_CHECK_DEF=build/eco/final.def CLOCK_CHECK=build/clock_check/eco
BASE_SIGNOFF_REPORT ?= build/signoff/abalone_tra-base/report.json
ECO_SIGNOFF_REPORT  ?= build/signoff/abalone_tra-eco/report.json
BASE_CLOCK_SUMMARY  ?= $(CLOCK_CHECK)/summary.txt
ECO_CLOCK_SUMMARY   ?= $(CLOCK_CHECK)/eco/summary.txt

handoff-reports:
	@mkdir -p $(BUILD)/handoff
	$(PYTHON_EXE) flow/handoff_reports.py --revision $(VARIANT) --results $(BUILD) \
	  --signoff $(BASE_SIGNOFF_REPORT) --clock-check $(BASE_CLOCK_SUMMARY) \
	  --out $(BUILD)/handoff/$(LEVEL)_reports.txt

eco-handoff-reports:
	@mkdir -p $(ECO)/handoff
	$(PYTHON_EXE) flow/handoff_reports.py --revision $(if $(filter fix,$(VARIANT)),eco-fix,eco) --results $(ECO) \
	  --signoff $(ECO_SIGNOFF_REPORT) --clock-check $(ECO_CLOCK_SUMMARY) \
	  --changes $(ECO)/reports/4_final.changes.txt \
	  --out $(ECO)/handoff/abalone_tra_reports.txt

# ----------------------------------------------------------------------------
# Patched copy of release 1.3
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released, so that the routed databases of release 1.2
# are rebuilt from them. The patches in eco/ are applied to a copy, made
# anew whenever a source or a patch changes.
FIX_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(FIX_PATCHES)

.PHONY: fix-source release-databases
fix-source: $(FIX_SRC)/patched.sha256

$(FIX_SRC)/patched.sha256: FORCE
	@sh eco/patch_copy.sh $(FIX_SRC) $(FIX_PATCHES) -- $(FIX_INPUTS)

$(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv) $(FIX_ADDED))): $(FIX_SRC)/patched.sha256 ;

# The routed databases of release 1.2 that both revisions start from, by the
# hashes of their DEFs at release 1.2
release-databases: build/flow/final.odb build/eco/final.odb
	sha256sum -c eco/release_1_2.sha256

