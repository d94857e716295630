# ============================================================================
# eco_equiv.mk
# Equivalence of the ECO netlist with the frozen one
# ============================================================================

ECO_EQUIV_FROZEN  ?= build/flow/final.v
ECO_EQUIV_NETLIST ?= build/eco/final.v

ECO_EQUIV     := build/eco_equiv
ECO_EQUIV_IN  := $(ECO_EQUIV)/in

.PHONY: eco-equiv

$(ECO_EQUIV)/job.yaml: tools/eco_equiv.yaml tools/eco_equiv.mk tools/equiv.mk $(EQUIV_LIBS)
	@mkdir -p $(@D)
	libs=$$(printf "'%s', " $(realpath $(EQUIV_LIBS))); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $< > $@

# Copies, not links: eqcheck refuses a path through a symbolic link. Only
# exit 0 passes; no answer (2) and a time-out fail like a difference.
eco-equiv: $(ECO_EQUIV)/job.yaml $(ECO_EQUIV_FROZEN) $(ECO_EQUIV_NETLIST)
	@mkdir -p $(ECO_EQUIV_IN)
	cp $(ECO_EQUIV_FROZEN) $(ECO_EQUIV_IN)/frozen.v
	cp $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_IN)/eco.v
	@cd $$(readlink -f $(ECO_EQUIV)) && rm -f report.json eqcheck.log && start=$$(date +%s); \
	  timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  echo "$(ECO_EQUIV_NETLIST) against $(ECO_EQUIV_FROZEN): exit $$status, $$(( $$(date +%s) - start )) s" > equiv.time; \
	  grep -h 'Verdict' eqcheck.out; cat equiv.time; \
	  [ $$status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json
