# ============================================================================
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# ============================================================================

# Synthesis
SYNTH         ?= gatesyn
# Place and route: OpenROAD's Tcl commands
PNR           ?= laypnr
# Event simulation in four states
SIM           ?= poppy sim
# Gate netlists with the kit's cell models, whose specify blocks are left out
SIM_THREADS   ?= 2
SIM_NETLIST   ?= $(SIM) -nospecify --threads $(SIM_THREADS)
# Cycle simulation, also used by the sign-off bench
VERILATOR     ?= verilator
# Equivalence
EQUIV         ?= eqcheck
# Pictures and timing views of a DEF
OPENROAD      ?= openroad
SIGNOFF       ?= signoff

include tools/synth.mk
include tools/equiv.mk
