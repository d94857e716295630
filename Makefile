# ============================================================================
# Makefile
# Build of abalone_tra from RTL to placement
# ============================================================================

include tools/tools.mk

BUILD    := build/flow
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
REPORTS  := $(BUILD)/reports
EARLY    := build/signoff-early

RTL      := rtl/tra_pkg.sv $(filter-out rtl/tra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC      := constraints/abalone_tra_func.sdc constraints/abalone_tra_shift.sdc
SETTINGS := flow/settings.tcl flow/load.tcl tools/tools.mk

.PHONY: all ci synth floorplan scan pdn global_place stitch place report picture \
        check early clean-flow FORCE
.DELETE_ON_ERROR:

all: report picture check

# Layout part of continuous integration
ci: all early

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes. The hash file
# keeps its date otherwise, because a fresh checkout dates every source anew.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

INPUTS_synth := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha256
	$(call stage,1_synth,$(call synthesize,$(BUILD),constraints/abalone_tra_func.sdc,flat,$(RTL)) > $(LOGS)/1_synth.log 2>&1)
	$(call stage,1_synth_units,$(call synthesize,$(BUILD),constraints/abalone_tra_func.sdc,units,$(RTL)) > $(LOGS)/1_synth_units.log 2>&1)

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

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
scan:         $(BUILD)/3_scan.odb
pdn:          $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
stitch:       $(BUILD)/6_stitch.odb
place:        $(BUILD)/7_place.odb
report:       $(REPORTS)/7_place.wns.txt
picture:      $(REPORTS)/7_place.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed design; always run
check: $(BUILD)/7_place.odb
	$(call stage,check,$(call view,checks/floorplan_check.tcl,$(LOGS)/check.log) || (cat $(LOGS)/check.log; false))
	@grep -E '^(PASS|FAIL)' $(LOGS)/check.log

# Constraints and taps of the placed design against the sign-off limits
early: $(BUILD)/7_place.odb
	signoff run signoff/abalone_tra.toml --early $(BUILD)/7_place.def --out $(EARLY)

clean-flow:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v
