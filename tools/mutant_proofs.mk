# ============================================================================
# mutant_proofs.mk
# Proofs that mutants of the RTL change no output
# ============================================================================

include tests/cases/mutants/cases.mk

MUTANT_BUILD   := build/mutant-proofs
MUTANT_CASES   := tests/cases/mutants
MUTANT_LIB      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_THREADS := 4
MUTANT_WALL_S  := 900
MUTANT_TIMEOUT := 3000

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# $(call mutant_copies,CASE,DIR): the unit's sources as they stand in golden/,
# and with the case's patch in mutant/; the patch must apply without fuzz.
# Files under rtl/ come from the variant's RTL, the patched copy with
# VARIANT=fix, and the harnesses from tests/.
MUTANT_RTL_ROOT = $(if $(filter rtl,$(RTL_DIR)),.,$(patsubst %/rtl,%,$(RTL_DIR)))

define mutant_copies
	rm -rf $(2) && mkdir -p $(2)/golden $(2)/mutant && \
	for source in $($(1).sources); do \
	  case $$source in rtl/*) root=$(MUTANT_RTL_ROOT) ;; *) root=. ;; esac; \
	  ( cd $$root && cp --parents $$source $(CURDIR)/$(2)/golden && cp --parents $$source $(CURDIR)/$(2)/mutant ) || exit 1; \
	done && \
	patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(2)/mutant < $(MUTANT_CASES)/$(or $($(1).patch),$(1)).patch
endef

# ----------------------------------------------------------------------------
# Methods
# ----------------------------------------------------------------------------

# $(call mutant_job,CASE,GOLDEN): eqcheck job of in/GOLDEN.v against the
# mutant's netlist
mutant_job = sed -e 's|@GOLDEN@|$(2)|g' -e 's|@TOP@|$($(1).top)|' -e 's|@CLOCK@|$($(1).clock)|' \
               -e 's|@RESET@|$($(1).reset)|' -e 's|@LIBERTY@|$(realpath $(MUTANT_LIB))|' \
               -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL_S@|$(MUTANT_WALL_S)|' \
               $(CURDIR)/tools/mutant_proof.yaml > $(2).yaml

# eqcheck reads word-level cells only in the golden, so the mutant enters as
# a netlist from gatesyn. Two proofs from reset then cover it: the netlist
# against the mutant's own RTL, and the netlist against the RTL as it stands.
# eqcheck refuses a path through a link and inputs in its own folder.
define mutant_checker
	cd $$(readlink -f $(2)) && mkdir -p in/net && \
	gatesyn ref --top $($(1).top) --threads $(MUTANT_THREADS) --findings in/golden.findings \
	  -o in/golden.v $(addprefix golden/,$($(1).sources)) > ref_golden.log 2>&1 && \
	gatesyn ref --top $($(1).top) --threads $(MUTANT_THREADS) --findings in/mutant.findings \
	  -o in/mutant.v $(addprefix mutant/,$($(1).sources)) > ref_mutant.log 2>&1 && \
	gatesyn --top $($(1).top) --lib $(MUTANT_LIB) --threads $(MUTANT_THREADS) --same-polarity \
	  --registers keep -o in/net/mutant.v $(addprefix mutant/,$($(1).sources)) > synthesis.log 2>&1 && \
	$(call mutant_job,$(1),mutant) && $(call mutant_job,$(1),golden) && \
	{ timeout $$(( $(MUTANT_WALL_S) + 60 )) eqcheck --config mutant.yaml > mutant.out 2>&1; echo "$$?" > mutant.exit; } && \
	grep -h 'Verdict' mutant.out && [ "$$(cat mutant.exit)" = 0 ] && grep -q '"verdict":"EQUIVALENT"' mutant.json && \
	{ timeout $$(( $(MUTANT_WALL_S) + 60 )) eqcheck --config golden.yaml > golden.out 2>&1; echo "$$?" > golden.exit; } && \
	grep -h 'Verdict' golden.out && [ "$$(cat golden.exit)" = 0 ] && grep -q '"verdict":"EQUIVALENT"' golden.json
endef

# Where the mutant sits in a clock gate's enable or behind a gate, the open
# stand-in would hide it, so both copies are synthesized with the real gate
# and compared netlist against netlist, each gate read as an enable.
define mutant_netlists
	cd $$(readlink -f $(2)) && mkdir -p in && \
	gatesyn --top $($(1).top) --lib $(MUTANT_LIB) --threads $(MUTANT_THREADS) --same-polarity \
	  --registers keep -o in/golden.v $(addprefix golden/,$($(1).sources)) > synthesis_golden.log 2>&1 && \
	gatesyn --top $($(1).top) --lib $(MUTANT_LIB) --threads $(MUTANT_THREADS) --same-polarity \
	  --registers keep -o in/mutant.v $(addprefix mutant/,$($(1).sources)) > synthesis_mutant.log 2>&1 && \
	grep -q sg13g2_slgcp_1 in/golden.v && \
	sed -e 's|@TOP@|$($(1).top)|' -e 's|@CLOCK@|$($(1).clock)|' -e 's|@RESET@|$($(1).reset)|' \
	    -e 's|@SCAN@|$($(1).scan)|' -e 's|@LIBERTY@|$(realpath $(MUTANT_LIB))|' \
	    -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL_S@|$(MUTANT_WALL_S)|' \
	    $(CURDIR)/tools/mutant_netlists.yaml > netlists.yaml && \
	{ timeout $$(( $(MUTANT_WALL_S) + 60 )) eqcheck --config netlists.yaml > netlists.out 2>&1; echo "$$?" > netlists.exit; } && \
	grep -h 'Verdict' netlists.out && [ "$$(cat netlists.exit)" = 0 ] && grep -q '"verdict":"EQUIVALENT"' netlists.json
endef

# Stand-in where eqcheck gives no answer: the case's harness holds the RTL
# and the mutant, renamed NAME_mutant, side by side and asserts that their
# outputs agree. Yosys builds the model from reset and PDR in SymbiYosys must
# prove the assertion; only a PASS of the proof task passes.
define mutant_pdr
	cd $(2) && \
	mutated=$(basename $($(1).mutated)) && \
	sed 's/^module $(notdir $(basename $($(1).mutated)))$$/&_mutant/' mutant/$($(1).mutated) \
	  > mutant/$${mutated}_mutant.sv && \
	sed -e 's|@TOP@|$($(1).top)|g' -e 's|@CLOCK@|$($(1).clock)|' -e 's|@RESET@|$($(1).reset)|' \
	    -e "s|@SOURCES@|$(addprefix golden/,$($(1).sources)) mutant/$${mutated}_mutant.sv|" \
	    $(CURDIR)/tools/mutant_pair.ys > miter.ys && \
	yosys -q -l miter.log -s miter.ys > /dev/null 2>&1 && \
	cp $(CURDIR)/tools/mutant_proof.sby proof.sby && \
	{ timeout $(MUTANT_TIMEOUT) sby -f proof.sby > proof.out 2>&1; echo "$$?" > proof.exit; } && \
	grep -E 'summary|DONE' proof.out && [ "$$(cat proof.exit)" = 0 ] && grep -q '^PASS' proof/status
endef

# A guarantee that a pdr case assumes is proved on the RTL as it stands: the
# case's harness asserts it of the units that really drive the mutated
# module, and PDR must prove it from reset. The copy read is golden/, or
# the case's side (mutant/ for a fault that must break the guarantee). A
# case with SRAM stand-ins names the model that frees their read data, and
# may give defines (TRA_ENGINE_COUNT=6) to that model.
define mutant_property
	cd $(2) && \
	sed -e 's|@TOP@|$($(1).top)|g' -e 's|@CLOCK@|$($(1).clock)|' -e 's|@RESET@|$($(1).reset)|' \
	    -e 's|@DEFINES@|$(addprefix -D ,$($(1).defines))|' \
	    -e "s|@SOURCES@|$(addprefix $(or $($(1).side),golden)/,$($(1).sources))|" \
	    $(CURDIR)/tools/$(or $($(1).model),property_model).ys > model.ys && \
	yosys -q -l model.log -s model.ys > /dev/null 2>&1 && \
	cp $(CURDIR)/tools/mutant_proof.sby proof.sby && \
	{ timeout $(MUTANT_TIMEOUT) sby -f proof.sby > proof.out 2>&1; echo "$$?" > proof.exit; } && \
	grep -E 'summary|DONE' proof.out && [ "$$(cat proof.exit)" = 0 ] && grep -q '^PASS' proof/status
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# A case records its verdict and time; the summary decides. An unknown
# method, a missing tool, a time-out or no answer fails like a difference.
$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	@echo "== mutant $* ($($*.method), unit $($*.top))"
	@dir=$(MUTANT_BUILD)/$*; start=$$(date +%s); \
	( $(call mutant_copies,$*,$(MUTANT_BUILD)/$*) ) && \
	case "$($*.method)" in \
	  checker) ( $(call mutant_checker,$*,$(MUTANT_BUILD)/$*) ) ;; \
	  netlists) ( $(call mutant_netlists,$*,$(MUTANT_BUILD)/$*) ) ;; \
	  pdr)     ( $(call mutant_pdr,$*,$(MUTANT_BUILD)/$*) ) ;; \
	  property) ( $(call mutant_property,$*,$(MUTANT_BUILD)/$*) ) ;; \
	  *)       echo "unknown method '$($*.method)'"; false ;; \
	esac; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict=proved; else verdict="NOT PROVED"; fi; \
	echo "$* $($*.method) $$seconds s: $$verdict" | tee $$dir.verdict

mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@rm -f $(addprefix $(MUTANT_BUILD)/,$(addsuffix .verdict,$(MUTANT_PROOFS)))
	@for case in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$case MUTANT_PROOFS="$(MUTANT_PROOFS)"; \
	done
	@cat $(addprefix $(MUTANT_BUILD)/,$(addsuffix .verdict,$(MUTANT_PROOFS))) 2>/dev/null \
	  > $(MUTANT_BUILD)/summary.txt; \
	proved=$$(grep -c ': proved$$' $(MUTANT_BUILD)/summary.txt); \
	echo "mutant-proofs: $$proved of $(words $(MUTANT_PROOFS)) proved"; \
	[ $$proved -eq $(words $(MUTANT_PROOFS)) ]
