# ============================================================================
# synth.mk : synthesis with gatesyn
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_STAMP   ?= synth
SYNTH_TOP     := truckee
SYNTH_SDC     := constraints/func.sdc
SYNTH_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner in three Vt flavours. The macros come last, since the first
# library sets the units and theirs are ns and pF.
SYNTH_VTS    := RVT LVT SLVT
SYNTH_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
SYNTH_LIBS   := $(foreach vt,$(SYNTH_VTS), \
                  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LIBS   += $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIBS)/$(macro).lib)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The stamp follows the sources, the constraints, the script, the libraries
# named and the version of gatesyn, so that a new date alone never resynthesizes.
# SYNTH_STAMP names the stamp of another copy of the RTL, such as an ECO's.
SYNTH_INPUTS     := $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk
STAMP_VARS_$(SYNTH_STAMP) = $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_LIBS) $(shell $(SYNTH) --version 2>/dev/null)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(SYNTH_STAMP),$(SYNTH_INPUTS))
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR).new SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR).new/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR).new/synth.log; exit 1; }
	awk -v dir=$(dir $(SYNTH_SDC)) '$$1 == "source" && sub(/^\$$constraints_dir\//, dir, $$2) { \
	  while ((getline line < $$2) > 0) print line; close($$2); next } { print }' $(SYNTH_SDC) > $(SYNTH_DIR).new/$(SYNTH_TOP).sdc
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt $(SYNTH_DIR)/vt.txt
