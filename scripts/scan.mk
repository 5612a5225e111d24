# ============================================================================
# scan.mk : shift simulation through every scan chain
# ============================================================================

SCAN_BUILD   ?= $(BUILD)/scan
SCAN_NETLIST ?= $(FLOW_DIR)/5_place.v
SCAN_CHECK   := python3 scripts/scan_shift.py --cells $(KIT_CELLS)

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	SIM="$(SIM_NETLIST)" $(SCAN_CHECK) --netlist $(SCAN_NETLIST) --build $(SCAN_BUILD)/shift

# A copy with one chain cut and a copy with two chains' tails swapped must
# each fail in the simulation itself
scan-shift-selftest:
	SIM="$(SIM_NETLIST)" $(SCAN_CHECK) --netlist $(SCAN_NETLIST) --build $(SCAN_BUILD)/selftest --selftest
