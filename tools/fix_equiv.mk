# ============================================================================
# fix_equiv.mk
# Equivalence proofs of each patched layout
# ============================================================================

FIX_EQUIV := build/fix_equiv

# perl script that takes scan_out off the top module's ports
FIX_EQUIV_NO_SCAN_OUT = \
  -e '$$port = s/(\bmodule\s+abalone_tra\s*\([^;]*?),\s*scan_out\s*\)/$$1)/' \
  -e '  || s/(\bmodule\s+abalone_tra\s*\([^;]*?)\bscan_out\s*,\s*/$$1/;' \
  -e '$$decl = s/^\s*output\s*\[15:0\]\s*scan_out\s*;/ wire [15:0] scan_out;/m;' \
  -e 'die "scan_out is not an output port of abalone_tra\n" unless $$port && $$decl == 1'

# $(call eqcheck_run,FOLDER,WHAT); only exit 0 passes. No answer (2) and a
# time-out fail like a difference. Copies, not links: eqcheck refuses a path
# through a symbolic link.
define eqcheck_run
	@cd $$$$(readlink -f $(1)) && rm -f report.json eqcheck.log && start=$$$$(date +%s); \
	  timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  echo "$(2): exit $$$$status, $$$$(( $$$$(date +%s) - start )) s" > equiv.time; \
	  grep -h 'Verdict' eqcheck.out; cat equiv.time; \
	  [ $$$$status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json
endef

# $(call fix_equiv_rules,REVISION,START)
define fix_equiv_rules
.PHONY: $(1)-equiv $(1)-equiv-frozen
$(FIX_EQUIV)/$(1)/%/job.yaml: tools/fix_equiv.yaml tools/fix_equiv.mk $(EQUIV_LIBS)
	@mkdir -p $$(@D)
	libs=$$$$(printf "'%s', " $$(realpath $(EQUIV_LIBS))); \
	claim=$$$$([ $$* = patched ] && echo "mode: settled" || echo "registers: paired"); \
	sed -e "s|@LIBERTY@|$$$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  -e "s|@CLAIM@|$$$$claim|" $$< > $$@

# The patched layout against the patched RTL's netlist
$(1)-equiv: $(FIX_EQUIV)/$(1)/patched/job.yaml $(FIX_NETLIST) build/$(1)/final.odb
	@mkdir -p $(FIX_EQUIV)/$(1)/patched/in
	perl -0777 -p $$(FIX_EQUIV_NO_SCAN_OUT) $(FIX_NETLIST) > $(FIX_EQUIV)/$(1)/patched/in/golden.v
	perl -0777 -p $$(FIX_EQUIV_NO_SCAN_OUT) build/$(1)/final.v > $(FIX_EQUIV)/$(1)/patched/in/candidate.v
	$(call eqcheck_run,$(FIX_EQUIV)/$(1)/patched,build/$(1)/final.v against $(FIX_NETLIST))

# Every register and output outside the changed cones against release 1.2's
# layout: both netlists are cut at the roots of the changed cones
$(1)-equiv-frozen: $(FIX_EQUIV)/$(1)/frozen/job.yaml build/$(1)/final.odb
	@mkdir -p $(FIX_EQUIV)/$(1)/frozen/in
	$(PYTHON_EXE) eco/cut_cones.py --side golden --netlist $(2)/final.v --cones build/$(1)/cones.json \
	  --out $(FIX_EQUIV)/$(1)/frozen/in/golden.v
	$(PYTHON_EXE) eco/cut_cones.py --side candidate --netlist build/$(1)/final.v --cones build/$(1)/cones.json \
	  --out $(FIX_EQUIV)/$(1)/frozen/in/candidate.v
	$(call eqcheck_run,$(FIX_EQUIV)/$(1)/frozen,build/$(1)/final.v against $(2)/final.v outside the changed cones)
endef

$(eval $(call fix_equiv_rules,fix,build/flow))
$(eval $(call fix_equiv_rules,eco-fix,build/eco))
