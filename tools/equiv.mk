# ============================================================================
# equiv.mk
# Equivalence of the layout netlist with the RTL
# ============================================================================

EQUIV_NETLIST ?= build/flow/final.v

EQUIV_TOOL    := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S  := 540
EQUIV_TIMEOUT := 600

EQUIV     := build/equiv
EQUIV_IN  := $(EQUIV)/in
EQUIV_RTL  = $(RTL)
EQUIV_SDC := constraints/abalone_tra_func.sdc
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv

# ----------------------------------------------------------------------------
# Reference and stages
# ----------------------------------------------------------------------------

# The RTL ties scan_out to 0 and the chains are stitched in layout, so the
# port is taken off both designs.
$(EQUIV_IN)/ref.v: $(EQUIV_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top abalone_tra --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_IN)/ref.findings -o $@ $(EQUIV_RTL) > $(EQUIV)/ref.log 2>&1

# Same inputs as the layout netlist, so the stages describe its synthesis
$(EQUIV_IN)/synth/stages/hints.lec: $(EQUIV_RTL) $(EQUIV_SDC) tools/synth.tcl tools/tools.mk
	@rm -rf $(EQUIV_IN)/synth
	@mkdir -p $(EQUIV_IN)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(EQUIV_THREADS) $(EQUIV_IN)/synth $(EQUIV_SDC) stages $(EQUIV_RTL) \
	  > $(EQUIV)/stages.log 2>&1

$(EQUIV)/job.yaml: tools/equiv.yaml tools/equiv.mk $(EQUIV_LIBS)
	@mkdir -p $(@D)
	libs=$$(printf "'%s', " $(realpath $(EQUIV_LIBS))); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $< > $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# Only exit 0 passes. No answer (2) and a time-out fail like a difference.
equiv: $(EQUIV_IN)/ref.v $(EQUIV_IN)/synth/stages/hints.lec $(EQUIV)/job.yaml $(EQUIV_NETLIST)
	perl -0777 -p \
	  -e '$$port = s/(\bmodule\s+abalone_tra\s*\([^;]*?),\s*scan_out\s*\)/$$1)/' \
	  -e '  || s/(\bmodule\s+abalone_tra\s*\([^;]*?)\bscan_out\s*,\s*/$$1/;' \
	  -e '$$decl = s/^\s*output\s*\[15:0\]\s*scan_out\s*;/ wire [15:0] scan_out;/m;' \
	  -e 'die "scan_out is not an output port of abalone_tra\n" unless $$port && $$decl == 1' \
	  $(EQUIV_NETLIST) > $(EQUIV_IN)/netlist.v
	@cd $$(readlink -f $(EQUIV)) && rm -f report.json eqcheck.log && start=$$(date +%s); \
	  timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  echo "$(EQUIV_NETLIST): exit $$status, $$(( $$(date +%s) - start )) s" > equiv.time; \
	  grep -h 'Verdict' eqcheck.out; cat equiv.time; \
	  [ $$status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json
