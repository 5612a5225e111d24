# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

export KIT_CELLS

include scripts/occ.mk
include scripts/reset.mk
include scripts/scan.mk
include scripts/vt.mk
include scripts/handoff.mk
include scripts/power.mk

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------
# OWN_FLOW_DIR and OWN_ROOT name another layout and RTL, such as an ECO's.
# The floorplan rules compare the placement with the frozen floorplan.
OWN_BUILD    ?= $(BUILD)/own
OWN_STAGE    ?= final
OWN_FLOW_DIR ?= $(FLOW_DIR)
OWN_ROOT     ?= .
OWN_NETLIST   = $(OWN_FLOW_DIR)/$(OWN_STAGE).v
OWN_DEF       = $(OWN_FLOW_DIR)/$(OWN_STAGE).def
OWN_CHECKS   := occ-check reset-check scan-shift vt-share floorplan-check-final clock-report
FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def

.PHONY: own-checks floorplan-check-final

floorplan-check-final:
	python3 scripts/floorplan_check.py --floorplan $(FLOORPLAN_DEF) --placed $(OWN_DEF)

# Every check runs even after another has failed, each with its own log
own-checks:
	@mkdir -p $(OWN_BUILD)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(OWN_BUILD)/$$check.log; \
	  if $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(OWN_NETLIST) VT_DESIGN=$(OWN_DEF) \
	       CLOCK_STAGE=$(OWN_STAGE) FLOW_DIR=$(OWN_FLOW_DIR) FLOORPLAN_DEF=$(FLOORPLAN_DEF) CLOCK_DB= \
	       OCC_RTL=$(OWN_ROOT)/rtl XCHECK_ROOT=$(OWN_ROOT) OWN_BUILD=$(OWN_BUILD) \
	       OCC_BUILD=$(OWN_BUILD)/occ XCHECK_BUILD=$(OWN_BUILD)/xcheck SCAN_BUILD=$(OWN_BUILD)/scan > $$log 2>&1; then \
	    result=PASS; \
	    passed=$$((passed + 1)); \
	  else \
	    result=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-22s %-5s %s\n' $$check $$result "$$(grep -v '^make' $$log | tail -n 1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
