# ============================================================================
# occ.mk : clock controller simulation and its self-test
# ============================================================================

OCC_BUILD   ?= $(BUILD)/occ
OCC_RTL     ?= rtl
OCC_CASES   := occ_three_pulses occ_no_sync occ_plain_gate

.PHONY: occ-check occ-check-selftest

occ-check:
	SIM="$(SIM)" scripts/occ_check.sh $(OCC_RTL) $(OCC_BUILD)

# Each broken copy must fail the check itself, not fail to run
occ-check-selftest:
	@for case in $(OCC_CASES); do \
	  copy=$(OCC_BUILD)/selftest/$$case; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl $$copy/rtl; \
	  patch -s -d $$copy -p1 < tests/cases/$$case.patch; \
	  status=0; \
	  SIM="$(SIM)" scripts/occ_check.sh $$copy/rtl $$copy > $$copy/check.log 2>&1 || status=$$?; \
	  tail -n 1 $$copy/check.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "occ-check-selftest: $$case gave exit $$status, expected a failed check"; \
	    exit 1; \
	  fi; \
	  echo "occ-check-selftest: $$case fails the check as it should"; \
	done
	@echo "occ-check-selftest: PASS"
