# ============================================================================
# flow.mk : layout stages from floorplan to GDS
# ============================================================================

FLOW_DIR      := $(BUILD)/flow
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_NETLIST  ?= $(BUILD)/synth/truckee.v
FLOW_SDC      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))' 2>/dev/null)
FLOW_THREADS  ?= 8
FLOW_COMMON   := flow/settings.tcl flow/common.tcl $(wildcard tools/layout.tcl)
FLOW_SDC_ALL   = $(sort $(FLOW_SDC) $(foreach sdc,$(FLOW_SDC),$(wildcard $(dir $(sdc))*.sdc)))
FLOW_STAMP    := $(notdir $(FLOW_DIR))
FLOW_PYTHON   ?= $(or $(PYTHON_EXE),python3)

export FLOW_NETLIST FLOW_SDC FLOW_DIR

.PHONY: floorplan pdn place cts route eco final gds pictures flow-ci floorplan-check floorplan-check-selftest \
        clock-report clock-report-selftest clock-report-extraction-selftest \
        sram-clock-check sram-clock-check-selftest

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/8_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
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

STAMP_VARS_$(FLOW_STAMP)_floorplan := $(FLOW_THREADS)
# The netlist is a prerequisite by date, not in the stamp: on a clean build
# the stamp is taken before synthesis writes it, so a later make would see
# new content and lay the block out again.
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) $(call stamp,$(FLOW_STAMP)_floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL))
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb $(call stamp,$(FLOW_STAMP)_pdn,flow/pdn.tcl flow/power_sources.tcl $(FLOW_COMMON))
	$(call flow_stage,pdn,2_pdn)

$(FLOW_DIR)/3_taps_scan.odb: $(FLOW_DIR)/2_pdn.odb $(call stamp,$(FLOW_STAMP)_taps_scan,flow/taps_scan.tcl $(FLOW_COMMON))
	$(call flow_stage,taps_scan,3_taps_scan)

$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/3_taps_scan.odb $(call stamp,$(FLOW_STAMP)_place_global,flow/place_global.tcl flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call flow_stage,place_global,4_place_global)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_place_global.odb $(call stamp,$(FLOW_STAMP)_place,flow/place.tcl $(FLOW_COMMON))
	$(call flow_stage,place,5_place)

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_place.odb $(call stamp,$(FLOW_STAMP)_cts,flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL))
	$(call flow_stage,cts,6_cts)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_cts.odb $(call stamp,$(FLOW_STAMP)_route,flow/route.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL))
	$(call flow_stage,route,7_route)

$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/7_route.odb $(call stamp,$(FLOW_STAMP)_eco,flow/eco.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL))
	$(call flow_stage,eco,8_eco)

$(FLOW_DIR)/9_fill.odb: $(FLOW_DIR)/8_eco.odb $(call stamp,$(FLOW_STAMP)_fill,flow/fill.tcl $(FLOW_COMMON))
	$(call flow_stage,fill,9_fill)

# The final stage writes final.odb, final.def, final.v and final.spef beside
# its own 10_final files, under the names that sign-off and the own checks
# read.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/9_fill.odb $(call stamp,$(FLOW_STAMP)_final,flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL))
	$(call flow_stage,final,10_final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds_merge.py flow/settings.tcl
	@echo "layout: GDS"
	@$(FLOW_PYTHON) flow/gds_merge.py --settings flow/settings.tcl --def $(FLOW_DIR)/final.def \
	  --out $(FLOW_DIR)/final.gds > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; rm -f $(FLOW_DIR)/final.gds; exit 1; }
	@tail -2 $(FLOW_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the final database in HANDOFF_SOURCE, by default the
# block's own. Each timing view and each mode's
# constraints come from a session of their own, with one corner loaded. The
# parasitics are the sign-off's where it has run, and are extracted here
# otherwise.
HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_SOURCE     ?= $(FLOW_DIR)
HANDOFF_PARASITICS ?= $(BUILD)/signoff/truckee/parasitics
HANDOFF_LABEL      ?= database of commit $(shell git rev-parse --short HEAD 2>/dev/null)
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift capture
HANDOFF_LOGS       := $(HANDOFF_DIR)/logs
HANDOFF_VIEWS      := $(addprefix $(HANDOFF_DIR)/truckee,.gds .lef .v) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/truckee_$(corner).lib) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/truckee_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/truckee_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

define handoff_view
@mkdir -p $(HANDOFF_LOGS)
@echo "hand-off: $(1) $(2) $(3)"
@THREADS=$(FLOW_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_LABEL="$(HANDOFF_LABEL)" \
  VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) $(4) \
  $(PNR) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 || \
  { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/truckee_%.spef: $(HANDOFF_SOURCE)/final.odb flow/views.tcl
	$(call handoff_view,spef,$*,func,VIEW_PARASITICS=$(wildcard $(HANDOFF_PARASITICS)/$*.spef))

$(HANDOFF_DIR)/truckee_%.lib: $(HANDOFF_DIR)/truckee_%.spef $(HANDOFF_SOURCE)/final.odb flow/views.tcl
	$(call handoff_view,lib,$*,func)

# The constraints name registers of the routed netlist, chosen at SS
$(HANDOFF_DIR)/truckee_func.sdc $(HANDOFF_DIR)/truckee_shift.sdc $(HANDOFF_DIR)/truckee_capture.sdc: \
  $(HANDOFF_DIR)/truckee_%.sdc: $(HANDOFF_DIR)/truckee_SS.spef $(HANDOFF_SOURCE)/final.odb flow/views.tcl constraints/%.sdc
	$(call handoff_view,sdc,SS,$*)

$(HANDOFF_DIR)/truckee.lef: $(HANDOFF_SOURCE)/final.odb flow/views.tcl
	$(call handoff_view,lef,SS,func)

$(HANDOFF_DIR)/truckee.gds: $(HANDOFF_SOURCE)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/truckee.v: $(HANDOFF_SOURCE)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	{ echo "// Block truckee, $(HANDOFF_LABEL)"; \
	  echo "// Gate netlist of the routed block, without fill and tap cells"; \
	  cat $(HANDOFF_SOURCE)/final.v; } > $@

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The tree stage fails itself if an SRAM clock pin lies below a bank's clock
# gate. The check also runs alone on any later stage, and its self-test moves
# one pin below a gate and must see the check fail with that fault.
SRAM_CLOCK_STAGE ?= 6_cts

define sram_clock_check
THREADS=$(FLOW_THREADS) SRAM_CLOCK_STAGE=$(SRAM_CLOCK_STAGE) SRAM_CLOCK_DAMAGE=$(1) \
  $(PNR) -threads $(FLOW_THREADS) -exit flow/sram_clock_check.tcl > $(FLOW_LOGS)/sram_clock_$(1).log 2>&1
endef

sram-clock-check: $(FLOW_DIR)/$(SRAM_CLOCK_STAGE).odb
	@$(call sram_clock_check,0) || { tail -5 $(FLOW_LOGS)/sram_clock_0.log; exit 1; }
	@grep '^PASS' $(FLOW_LOGS)/sram_clock_0.log

sram-clock-check-selftest: $(FLOW_DIR)/$(SRAM_CLOCK_STAGE).odb
	@if $(call sram_clock_check,1); then \
	  echo "SRAM clock check self-test failed: a pin moved below a gate passed"; exit 1; fi
	@grep -q '^FAIL .* lies below the clock gate ' $(FLOW_LOGS)/sram_clock_1.log || \
	  { tail -5 $(FLOW_LOGS)/sram_clock_1.log; echo "SRAM clock check self-test failed: no fault named"; exit 1; }
	@grep '^FAIL' $(FLOW_LOGS)/sram_clock_1.log
	@echo "SRAM clock check self-test passed"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Insertion delay and skew by clock, mode and corner on the tree stage or a
# later one. A routed stage is read with its own extraction, and the tree
# stage with the placement estimate. The self-test damages the loaded design
# once for each entry of mode, damage and the limit that it breaks, and must
# see each run fail. The sclk leg damage delays sclk ahead of one
# controller, which only shift sees.
CLOCK_STAGE   ?= 6_cts
CLOCK_MODES   := func shift capture
CLOCK_DAMAGES := func:insertion:insertion func:skew:skew shift:sclk_leg:insertion

define clock_report
THREADS=$(FLOW_THREADS) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$(1) CLOCK_DAMAGE=$(2) \
  $(PNR) -threads $(FLOW_THREADS) -exit flow/clock_report.tcl > $(FLOW_LOGS)/clock_$(1)$(if $(2),_$(2)).log 2>&1
endef

# CLOCK_DB names the database that the report needs built first. The own
# checks leave it empty, since they run on a layout that is already there.
CLOCK_DB ?= $(FLOW_DIR)/$(CLOCK_STAGE).odb

# A run that stops before its report shows the end of its log in place of
# an older report.
clock-report: $(CLOCK_DB)
	@failed=0; for mode in $(CLOCK_MODES); do \
	  report=$(FLOW_DIR)/reports/clock_$$mode.rpt; \
	  rm -f $$report; \
	  $(call clock_report,$$mode,) || failed=1; \
	  if [ -f $$report ]; then cat $$report; else tail -n 3 $(FLOW_LOGS)/clock_$$mode.log; fi; \
	done; exit $$failed

# A damaged run passes the self-test only if it fails and its report names
# the broken limit, so a crash counts as a miss.
clock-report-selftest: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@missed=""; for entry in $(CLOCK_DAMAGES); do \
	  mode=$${entry%%:*}; damage=$${entry#*:}; check=$${damage#*:}; damage=$${damage%%:*}; \
	  report=$(FLOW_DIR)/reports/clock_$${mode}_$$damage.rpt; \
	  rm -f $$report; \
	  if $(call clock_report,$$mode,$$damage); then missed="$$missed $$entry"; \
	  elif ! grep -q "^FAIL .* $$check " $$report 2>/dev/null; then missed="$$missed $$entry"; \
	  else echo "clock report: a design damaged for $$damage in $$mode mode fails on $$check, as it must"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "clock report self-test failed: no fault found for$$missed"; exit 1; fi; \
	echo "clock report self-test passed"

# The final stage in an empty layout folder stands for a routed stage whose
# extraction is missing. The report must stop on that before it reads a
# database, so this self-test needs no layout.
CLOCK_BARE_DIR := $(BUILD)/clock_extraction_selftest

clock-report-extraction-selftest:
	@rm -rf $(CLOCK_BARE_DIR)
	@mkdir -p $(CLOCK_BARE_DIR)
	@if FLOW_DIR=$(CLOCK_BARE_DIR) THREADS=1 CLOCK_STAGE=final CLOCK_MODE=func \
	    $(PNR) -threads 1 -exit flow/clock_report.tcl > $(CLOCK_BARE_DIR)/clock_func.log 2>&1; then \
	  echo "clock report self-test failed: a routed stage without its extraction passed"; exit 1; fi
	@grep -q '^FLOW ERROR: routed stage final has no extraction ' $(CLOCK_BARE_DIR)/clock_func.log || \
	  { tail -5 $(CLOCK_BARE_DIR)/clock_func.log; echo "clock report self-test failed: no missing extraction named"; exit 1; }
	@grep '^FLOW ERROR' $(CLOCK_BARE_DIR)/clock_func.log
	@echo "clock report extraction self-test passed"

# ----------------------------------------------------------------------------
# Cells added by the layout
# ----------------------------------------------------------------------------
# Cells of a stage that synthesis did not give, by kind, against the
# floorplan's netlist
CELL_STAGE  ?= final
CELL_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
CELL_LEFS   := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(foreach macro,$(CELL_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Hold buffers of the final layout by group, pin and binding scene
.PHONY: hold-report
hold-report: $(FLOW_DIR)/final.odb
	@THREADS=$(FLOW_THREADS) $(PNR) -threads $(FLOW_THREADS) -exit flow/hold_report.tcl > $(FLOW_LOGS)/hold_report.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/hold_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/hold_10_final.rpt

.PHONY: cell-kinds
cell-kinds: $(FLOW_DIR)/$(CELL_STAGE).odb
	@python3 scripts/cell_kinds.py --synthesized $(FLOW_DIR)/1_floorplan.def --final $(FLOW_DIR)/$(CELL_STAGE).def \
	  --lef $(CELL_LEFS) --report $(FLOW_DIR)/reports/cell_kinds_$(CELL_STAGE).rpt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# PICTURE_STAGE names the stage drawn, such as 6_cts or 10_final. The
# congestion map comes with the placed stages only.
PICTURE_STAGE ?= 5_place

pictures: $(FLOW_DIR)/$(PICTURE_STAGE).layout.png

$(FLOW_DIR)/%.layout.png: $(FLOW_DIR)/%.def flow/pictures.tcl
	@echo "layout: pictures of $*"
	@PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -no_splash -gui -exit flow/pictures.tcl \
	  > $(FLOW_LOGS)/pictures_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/pictures_$*.log; exit 1; }
	@ls $(FLOW_DIR)/$*.*.png

# The documents' figures are the final layout and the congestion behind the
# tree, at half size with a palette, named after the run that made them.
FIGURE_RUN ?= p4
MAGICK     ?= magick

.PHONY: figures
figures:
	$(MAKE) pictures PICTURE_STAGE=10_final
	$(MAKE) pictures PICTURE_STAGE=6_cts
	$(MAGICK) $(FLOW_DIR)/10_final.layout.png -resize 800x -colors 64 PNG8:doc/figures/layout_$(FIGURE_RUN).png
	$(MAGICK) $(FLOW_DIR)/6_cts.congestion.png -resize 800x -colors 128 PNG8:doc/figures/congestion_$(FIGURE_RUN).png

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK := python3 scripts/floorplan_check.py --floorplan $(FLOW_DIR)/1_floorplan.def \
                   --placed $(FLOW_DIR)/4_place_global.def

floorplan-check: $(FLOW_DIR)/4_place_global.odb
	$(FLOORPLAN_CHECK)

floorplan-check-selftest: $(FLOW_DIR)/4_place_global.odb
	$(FLOORPLAN_CHECK) --selftest
