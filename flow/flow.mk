# ============================================================================
# flow.mk : layout stages from floorplan to placement
# ============================================================================

FLOW_DIR      := $(BUILD)/flow
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_NETLIST  ?= $(BUILD)/synth/truckee.v
FLOW_SDC      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))' 2>/dev/null)
FLOW_THREADS  ?= 8
FLOW_COMMON   := flow/settings.tcl flow/common.tcl
FLOW_SDC_ALL   = $(sort $(FLOW_SDC) $(foreach sdc,$(FLOW_SDC),$(wildcard $(dir $(sdc))*.sdc)))

export FLOW_NETLIST FLOW_SDC FLOW_DIR

.PHONY: floorplan pdn place pictures flow-ci floorplan-check floorplan-check-selftest

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/5_place.odb
flow-ci: $(FLOW_DIR)/4_place_global.odb floorplan-check

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call flow_stage,SCRIPT,STAGE) runs one stage with a pinned thread count.
# A failed stage leaves no database, so the next make runs it again.
define flow_stage
@mkdir -p $(FLOW_LOGS)
@echo "layout: $(2)"
@THREADS=$(FLOW_THREADS) $(PNR) -threads $(FLOW_THREADS) -exit flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 || \
  { tail -30 $(FLOW_LOGS)/$(2).log; rm -f $(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2).def; exit 1; }
@cat $(FLOW_DIR)/reports/$(2).rpt
endef

STAMP_VARS_flow_floorplan := $(FLOW_THREADS)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) $(call stamp,flow_floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC_ALL))
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb $(call stamp,flow_pdn,flow/pdn.tcl flow/power_sources.tcl $(FLOW_COMMON))
	$(call flow_stage,pdn,2_pdn)

$(FLOW_DIR)/3_taps_scan.odb: $(FLOW_DIR)/2_pdn.odb $(call stamp,flow_taps_scan,flow/taps_scan.tcl $(FLOW_COMMON))
	$(call flow_stage,taps_scan,3_taps_scan)

$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/3_taps_scan.odb $(call stamp,flow_place_global,flow/place_global.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call flow_stage,place_global,4_place_global)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_place_global.odb $(call stamp,flow_place,flow/place.tcl $(FLOW_COMMON))
	$(call flow_stage,place,5_place)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
pictures: $(FLOW_DIR)/5_place.layout.png

$(FLOW_DIR)/5_place.layout.png: $(FLOW_DIR)/5_place.odb flow/pictures.tcl
	@echo "layout: pictures"
	@PICTURE_STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/pictures.tcl \
	  > $(FLOW_LOGS)/pictures.log 2>&1 || { tail -20 $(FLOW_LOGS)/pictures.log; exit 1; }
	@ls $(FLOW_DIR)/5_place.*.png

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK := python3 scripts/floorplan_check.py --floorplan $(FLOW_DIR)/1_floorplan.def \
                   --placed $(FLOW_DIR)/4_place_global.def

floorplan-check: $(FLOW_DIR)/4_place_global.odb
	$(FLOORPLAN_CHECK)

floorplan-check-selftest: $(FLOW_DIR)/4_place_global.odb
	$(FLOORPLAN_CHECK) --selftest
