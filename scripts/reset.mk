# ============================================================================
# reset.mk : four-state check of the outputs after reset
# ============================================================================

XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_ROOT  ?= .
XCHECK_MODE  ?= top
XCHECK_CASES := xcheck_no_link_reset

.PHONY: reset-check reset-check-selftest

# The whole top, or the clock and reset units alone with XCHECK_MODE=units
reset-check:
	SIM="$(SIM)" scripts/reset_check $(XCHECK_MODE) $(XCHECK_ROOT) $(XCHECK_BUILD)

# Each broken copy must fail the check itself, not fail to run
reset-check-selftest:
	@for case in $(XCHECK_CASES); do \
	  copy=$(XCHECK_BUILD)/selftest/$$case; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl models design.json $$copy/; \
	  patch -s -d $$copy -p1 < tests/cases/$$case.patch; \
	  status=0; \
	  SIM="$(SIM)" scripts/reset_check $(XCHECK_MODE) $$copy $$copy > $$copy/check.log 2>&1 || status=$$?; \
	  tail -n 1 $$copy/check.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "reset-check-selftest: $$case gave exit $$status, expected a failed check"; \
	    exit 1; \
	  fi; \
	  echo "reset-check-selftest: $$case fails the check as it should"; \
	done
	@echo "reset-check-selftest: PASS"
