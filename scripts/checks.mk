# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

export KIT_CELLS

include scripts/occ.mk
include scripts/reset.mk
include scripts/scan.mk
include scripts/vt.mk
