# ============================================================================
# handoff.mk : read-back of the hand-off views
# ============================================================================

STA               ?= sta
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff/truckee/timing
HANDOFF_TOLERANCE ?= 5.0
HANDOFF_RUNS      ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))
HANDOFF_JOBS      ?= 2

.PHONY: handoff-check handoff-check-views handoff-check-selftest

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# The abstract and timing views go into a small top in OpenROAD, the GDS's
# outline and pin labels are read in KLayout, and the netlist with its
# parasitics and constraints goes into OpenSTA, one session for each mode and
# corner. Every session runs before the results are judged.
handoff-check: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check-views

handoff-check-views:
	@rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/handoff_reference.py --def $(HANDOFF_SOURCE)/final.def --out $(HANDOFF_CHECK_DIR)/reference.txt
	@HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) CHECK_REFERENCE=$(HANDOFF_CHECK_DIR)/reference.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_abstract.tcl \
	  > $(HANDOFF_CHECK_DIR)/abstract.log 2>&1 || true
	@grep -h '^FAULT\|^handoff abstract' $(HANDOFF_CHECK_DIR)/abstract.log || true
	@$(FLOW_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/truckee.gds --reference $(HANDOFF_CHECK_DIR)/reference.txt \
	  --out $(HANDOFF_CHECK_DIR)/gds.txt || true
	@printf '%s\n' $(HANDOFF_RUNS) | tr ':' ' ' | xargs -P $(HANDOFF_JOBS) -L 1 bash -c \
	  'HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$$0 CHECK_CORNER=$$1 CHECK_RESULT=$(HANDOFF_CHECK_DIR)/timing_$$0_$$1.txt \
	   $(STA) -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl \
	   > $(HANDOFF_CHECK_DIR)/timing_$$0_$$1.log 2>&1; echo "read-back: $$0 at $$1 exit $$?"'
	python3 scripts/handoff_compare.py --check-dir $(HANDOFF_CHECK_DIR) --signoff $(HANDOFF_SIGNOFF) \
	  --runs "$(HANDOFF_RUNS)" --tolerance $(HANDOFF_TOLERANCE)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each damaged copy of the views must fail the read-back on its own fault,
# so a crash counts as a miss: a pin moved by one M7 pitch in the abstract,
# the SS and FF timing views swapped, the shift constraints given as func,
# and a GDS of the outline alone. The large views are linked, not copied.
HANDOFF_SELFTEST := $(BUILD)/handoff_selftest
HANDOFF_DAMAGES  := moved_pin swapped_corners swapped_modes bare_gds

handoff-check-selftest: $(HANDOFF_VIEWS)
	@for damage in $(HANDOFF_DAMAGES); do \
	  copy=$(HANDOFF_SELFTEST)/$$damage; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  for view in $(notdir $(HANDOFF_VIEWS)); do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $$copy/$$view; \
	  done; \
	  case $$damage in \
	    moved_pin) \
	      expected='pin lnk2_rx_flit\[7\] is'; \
	      rm $$copy/truckee.lef; \
	      awk '/^  PIN lnk2_rx_flit\[7\]$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 0.064; $$4 += 0.064; pin = 0} {print}' \
	        $(HANDOFF_DIR)/truckee.lef > $$copy/truckee.lef ;; \
	    swapped_corners) \
	      expected='do not fall from SS to TT to FF'; \
	      rm $$copy/truckee_SS.lib $$copy/truckee_FF.lib; \
	      sed 's/truckee_FF/truckee_SS/' $(HANDOFF_DIR)/truckee_FF.lib > $$copy/truckee_SS.lib; \
	      sed 's/truckee_SS/truckee_FF/' $(HANDOFF_DIR)/truckee_SS.lib > $$copy/truckee_FF.lib ;; \
	    swapped_modes) \
	      expected='func at SS: setup'; \
	      rm $$copy/truckee_func.sdc; \
	      ln -s $(abspath $(HANDOFF_DIR))/truckee_shift.sdc $$copy/truckee_func.sdc ;; \
	    bare_gds) \
	      expected='has no label on'; \
	      rm $$copy/truckee.gds; \
	      $(FLOW_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.dbu = 0.00025; \
	        cell = layout.create_cell('truckee'); cell.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 1071360, 676080)); \
	        layout.write('$$copy/truckee.gds')" ;; \
	  esac; \
	  status=0; \
	  $(MAKE) --no-print-directory handoff-check-views HANDOFF_DIR=$$copy HANDOFF_CHECK_DIR=$$copy/check \
	    HANDOFF_RUNS=func:SS > $$copy/check.log 2>&1 || status=$$?; \
	  grep -m 3 '^FAULT' $$copy/check.log || true; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAULT .*$$expected" $$copy/check.log; then \
	    echo "handoff-check-selftest: $$damage was not found by the read-back"; \
	    exit 1; \
	  fi; \
	  echo "handoff-check-selftest: $$damage fails the read-back as it should"; \
	done
	@echo "handoff-check-selftest: PASS"

# ----------------------------------------------------------------------------
# Views against an earlier release's
# ----------------------------------------------------------------------------
# HANDOFF_BEFORE names a folder of the earlier release's views, built by
# make handoff in a checkout of that release.
HANDOFF_BEFORE ?=

.PHONY: handoff-diff

handoff-diff: $(HANDOFF_VIEWS)
	@test -n "$(HANDOFF_BEFORE)" || { echo "handoff-diff: give HANDOFF_BEFORE, the earlier release's views"; exit 1; }
	$(FLOW_PYTHON) scripts/release_diff.py --before $(HANDOFF_BEFORE) --after $(HANDOFF_DIR)
