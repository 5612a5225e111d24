# ============================================================================
# checks.mk : clock controller and reset checks
# ============================================================================

KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

export KIT_CELLS

include scripts/occ.mk
include scripts/reset.mk
