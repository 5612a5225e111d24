# ============================================================================
# Makefile : Truckee-LSW build, tests, layout and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT        := $(CURDIR)
BUILD       := build
THREADS     ?= 8

export ROOT BUILD THREADS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp file changes only when the content of its inputs changes, so stages
# rebuild on edits and not on the dates of a fresh checkout.
# $(call stamp,NAME,FILES) names build/stamps/NAME.sha, refreshed when the
# hash of FILES (and of the make variables in STAMP_VARS_NAME) differs.
define stamp
$(shell mkdir -p $(BUILD)/stamps; \
  new=$$( (cat $(2) 2>/dev/null || true; echo '$(STAMP_VARS_$(1))') | sha256sum | cut -d' ' -f1); \
  old=$$(cat $(BUILD)/stamps/$(1).sha 2>/dev/null || true); \
  [ "$$new" = "$$old" ] || echo $$new > $(BUILD)/stamps/$(1).sha; \
  echo $(BUILD)/stamps/$(1).sha)
endef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
MACRO_MODELS := models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv models/fakeram_256x128.sv

.PHONY: all
all: bench

include tools/tools.mk
-include tb/bench.mk
-include murphi/model.mk
-include constraints/constraints.mk
-include flow/flow.mk
-include scripts/checks.mk
-include tb/unit/link.mk
-include tb/unit/unit.mk
-include tb/unit/estimate.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks set the length of a run. Their command counts four
# cores for each of its five bench builds and starts one only while a core is
# free in that count, though each build compiles the testbench's one long
# process on a single core for most of its time. CI_CORES lies above the
# machine's fifteen so that all five builds start at once. The mutant runs
# after them are limited by processor time, so a full machine cannot make
# one look hung.
CI_DIR    := $(BUILD)/ci
CI_CORES  ?= 17
CI_PLACED := $(FLOW_DIR)/4_place_global

CI_CONFIG := truckee
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-equiv ci-early
ci: ci-function ci-flow ci-equiv ci-early floorplan-check-selftest bench-lists bench-lists-selftest

ci-function:
	$(SIGNOFF) run signoff/$(CI_CONFIG).toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_DIR)/function

ci-flow: flow-ci

# The equivalence and early checks need only the placed database, and run
# beside the floorplan check and each other
ci-equiv: $(CI_PLACED).odb
	$(MAKE) equiv NETLIST=$(CI_PLACED).v

ci-early: $(CI_PLACED).odb
	$(SIGNOFF) run signoff/truckee.toml --early $(CI_PLACED).def --out $(CI_DIR)/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command runs on the block, and then the project's own checks
# on its layout. Both always run, and a failure of either fails the target.
# The drop analysis feeds the grid at the bumps of the committed power
# sources, which must be those of the layout signed off. The own checks are
# called on a line of their own, because make runs a line that calls make
# even under -n. SIGNOFF_ARGS=--record writes the run's figures to the
# sign-off record, as a new release's first whole sign-off does.
POWER_SOURCES   := signoff/truckee.power.toml
SIGNOFF_STATUS  := $(BUILD)/signoff.status
SIGNOFF_CORES   ?= 8
SIGNOFF_ARGS    ?=

.PHONY: signoff
signoff: $(FLOW_DIR)/final.gds
	@diff -q $(FLOW_DIR)/power_sources.toml $(POWER_SOURCES) > /dev/null || \
	  { echo "$(POWER_SOURCES) differs from the grid's bumps in $(FLOW_DIR)/power_sources.toml"; exit 1; }
	@rm -f $(SIGNOFF_STATUS)
	@status=0; \
	$(SIGNOFF) run signoff/truckee.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(BUILD)/signoff_truckee.log 2>&1 || status=1; \
	tail -n 40 $(BUILD)/signoff_truckee.log; \
	echo $$status > $(SIGNOFF_STATUS)
	@status=$$(cat $(SIGNOFF_STATUS) 2>/dev/null || echo 1); \
	echo "== own checks"; $(MAKE) --no-print-directory own-checks || status=1; exit $$status
