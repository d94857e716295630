# ============================================================================
# clock_tree.mk
# Clock tree check at the slow, typical and fast corners
# ============================================================================

CLOCK_CHECK         := build/clock_check
CLOCK_CHECK_DEF     ?= $(BUILD)/final.def
CLOCK_CHECK_CORNERS := slow typ fast

.PHONY: clock-check $(CLOCK_CHECK_CORNERS:%=clock-check-%)

# Each corner runs in a process of its own, because corners loaded in one
# session mix their latencies. A corner only records its exit status and
# time here, and the summary below decides.
$(CLOCK_CHECK_CORNERS:%=clock-check-%): clock-check-%:
	@mkdir -p $(CLOCK_CHECK)
	@rm -f $(CLOCK_CHECK)/$*.log $(CLOCK_CHECK)/$*.status
	@echo "== clock check, $* corner, $(CLOCK_CHECK_DEF)"
	@start=$$(date +%s); \
	CLOCK_CHECK_CORNER=$* CLOCK_CHECK_DEF=$(CLOCK_CHECK_DEF) CLOCK_CHECK_DIR=$(CLOCK_CHECK) $(call view,checks/clock_tree_check.tcl,$(CLOCK_CHECK)/$*.log); \
	echo "$$? $$(( $$(date +%s) - start ))" > $(CLOCK_CHECK)/$*.status

# A corner passes only with exit status 0, its own final PASS line and no
# FAIL line
clock-check: $(CLOCK_CHECK_CORNERS:%=clock-check-%)
	@summary=$(CLOCK_CHECK)/summary.txt; \
	echo "Clock tree check of $(CLOCK_CHECK_DEF)" > $$summary; \
	for corner in $(CLOCK_CHECK_CORNERS); do \
	  log=$(CLOCK_CHECK)/$$corner.log; \
	  status=none; seconds=0; \
	  [ -r $(CLOCK_CHECK)/$$corner.status ] && read status seconds < $(CLOCK_CHECK)/$$corner.status; \
	  [ -r $$log ] && grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$corner  /" >> $$summary; \
	  if [ "$$status" = 0 ] && grep -qx "PASS clock tree check: corner $$corner" $$log && \
	     ! grep -q '^FAIL ' $$log; then \
	    echo "PASS corner $$corner, $$seconds s" >> $$summary; \
	  else \
	    echo "FAIL corner $$corner, exit status $$status, $$seconds s, see $$log" >> $$summary; \
	  fi; \
	done; \
	if grep -q '^FAIL corner' $$summary; then \
	  echo "FAIL clock-check" >> $$summary; \
	else \
	  echo "PASS clock-check" >> $$summary; \
	fi; \
	cat $$summary; \
	grep -qx 'PASS clock-check' $$summary
