# ============================================================================
# eco1.mk : first ECO, the receiver's idle timeout fix
# ============================================================================

ECO1_DIR     := $(BUILD)/eco1
ECO1_RTL     := $(ECO1_DIR)/rtl
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_FILES   := $(patsubst rtl/%,$(ECO1_RTL)/%,$(RTL_FILES))

export ECO1_DIR

.PHONY: eco1-rtl eco1-synth

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The frozen RTL is copied and patched under build/, and the copy's design
# description names the copied files. The folder root/ holds the copy as the
# project's own checks expect a source tree. A patch that does not apply
# exactly stops the build.
eco1-rtl: $(ECO1_DIR)/design.json

# The inner make of the synthesis below names the copy as its RTL, so the
# copy's own rule stands only outside it.
ifneq ($(SYNTH_STAMP),eco1_synth)
$(ECO1_DIR)/design.json: $(call stamp,eco1_rtl,$(RTL_FILES) $(ECO1_PATCHES) design.json)
	rm -rf $(ECO1_DIR)/rtl.new
	mkdir -p $(ECO1_DIR)/rtl.new
	cp -r rtl $(ECO1_DIR)/rtl.new/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_DIR)/rtl.new -p1 --fuzz=0 < $$patch; done
	rm -rf $(ECO1_RTL)
	mv $(ECO1_DIR)/rtl.new/rtl $(ECO1_RTL)
	rmdir $(ECO1_DIR)/rtl.new
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_RTL) $@
	rm -rf $(ECO1_DIR)/root
	mkdir -p $(ECO1_DIR)/root
	cp design.json $(ECO1_DIR)/root/
	ln -s ../rtl $(ECO1_DIR)/root/rtl
	ln -s $(ROOT)/models $(ECO1_DIR)/root/models
	diff -r rtl $(ECO1_RTL) | grep '^[<>]' || true
endif

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script, settings and constraints as the frozen design's
ECO1_SYNTH := $(ECO1_DIR)/synth/truckee.v

eco1-synth: $(ECO1_SYNTH)

# The inner make owns the netlist's own rule, by its content stamp
ifneq ($(SYNTH_STAMP),eco1_synth)
$(ECO1_SYNTH): $(ECO1_DIR)/design.json FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_STAMP=eco1_synth RTL_FILES="$(ECO1_FILES)"
endif

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The patch is found by function: the routed frozen netlist and the new one
# are simulated from the same random register states, the data pins that
# differ are the changed ones, and gate inputs behind the registers that the
# changed statement reads are moved to nets of the new functions until every
# changed pin matches. The scan ports are left out, since the chains exist
# only in the layout.
ECO1_FLOW   := $(ECO1_DIR)/flow
ECO1_FOCUS  := g_link[*].u_link_rx.at_header* g_link[*].u_link_rx.seeking_clear*
ECO1_LOGS   := $(ECO1_FLOW)/logs

.PHONY: eco1-patch eco1 eco1-gds

eco1-patch: $(ECO1_FLOW)/eco1.patch

$(ECO1_FLOW)/eco1.patch: $(ECO1_SYNTH) $(FLOW_DIR)/final.odb $(call stamp,eco1_patch,scripts/eco_patch.py eco/eco1.mk)
	mkdir -p $(ECO1_FLOW)/reports
	python3 scripts/eco_patch.py --frozen $(FLOW_DIR)/final.v --new $(ECO1_SYNTH) --lib $(SYNTH_LIBS) \
	  --hold scan_en=0 scan_mode=0 --ignore 'scan_out*' --focus $(foreach register,$(ECO1_FOCUS),'$(register)') \
	  --patch $@.new --report $(ECO1_FLOW)/reports/eco1.patch.rpt > /dev/null
	mv $@.new $@
	grep -v '^  changed' $(ECO1_FLOW)/reports/eco1.patch.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stage starts from the frozen final database and writes the ECO's own
# final database, DEF, netlist and parasitics beside its reports.
eco1: $(ECO1_FLOW)/final.odb

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/eco1.patch $(call stamp,eco1_layout,flow/eco1.tcl $(FLOW_COMMON) $(FLOW_SDC_ALL))
	@mkdir -p $(ECO1_LOGS)
	@echo "layout: ECO 1"
	@FLOW_DIR=$(ECO1_FLOW) ECO_START_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) \
	  $(PNR) -threads $(FLOW_THREADS) -exit flow/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 || \
	  { tail -30 $(ECO1_LOGS)/eco1.log; rm -f $@; exit 1; }
	@cat $(ECO1_FLOW)/reports/eco1.rpt

eco1-gds: $(ECO1_FLOW)/final.gds

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb flow/gds_merge.py flow/settings.tcl
	@echo "layout: GDS of ECO 1"
	@$(FLOW_PYTHON) flow/gds_merge.py --settings flow/settings.tcl --def $(ECO1_FLOW)/final.def \
	  --out $@ > $(ECO1_LOGS)/gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -2 $(ECO1_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Own checks and link unit bench on the ECO
# ----------------------------------------------------------------------------
.PHONY: eco1-own-checks eco1-unit-link

eco1-own-checks:
	@$(MAKE) --no-print-directory own-checks OWN_FLOW_DIR=$(ECO1_FLOW) OWN_ROOT=$(ECO1_DIR)/root \
	  OWN_BUILD=$(ECO1_DIR)/own FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def

eco1-unit-link: $(ECO1_DIR)/design.json
	@$(MAKE) --no-print-directory unit-link LINK_UNIT_RTL=$(ECO1_RTL) LINK_UNIT_BUILD=$(ECO1_DIR)/unit

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The rerouted nets of one receiver drawn over its cells
.PHONY: eco1-picture

eco1-picture: $(ECO1_FLOW)/eco1.region.png

$(ECO1_FLOW)/eco1.region.png: $(ECO1_FLOW)/final.odb flow/eco1_picture.tcl
	@FLOW_DIR=$(ECO1_FLOW) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -no_splash -gui \
	  -exit flow/eco1_picture.tcl > $(ECO1_LOGS)/picture.log 2>&1 || { tail -20 $(ECO1_LOGS)/picture.log; exit 1; }
	@ls $@
