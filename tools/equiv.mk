# ============================================================================
# equiv.mk : netlist against the RTL with eqcheck
# ============================================================================

NETLIST      ?= $(SYNTH_NETLIST)
EQUIV_CLOCKS := lclk cclk rclk sclk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level below. The scan
# outputs leave both designs, and scan_en is held low in the job.
.PHONY: equiv
equiv: $(NETLIST)
	set -e; dir=$$(readlink -f $(BUILD))/equiv; rm -rf $$dir; mkdir -p $$dir/in; \
	$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $$dir/in/reference.found -o $$dir/in/reference.v $(RTL_FILES) > $$dir/reference.log 2>&1; \
	python3 tools/equiv_netlist.py $(NETLIST) $$dir/in/netlist.v $(SYNTH_TOP) scan_out; \
	hints=; if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $$dir/in/stages; hints="'in/stages'"; fi; \
	golden_x=free; if grep -q "^\(x\|undriven\|full_case\|parallel_case\)\b" $$dir/in/reference.found; then golden_x=dont_care; fi; \
	libs=$$(printf "'%s', " $(SYNTH_LIBS)); clocks=$$(printf "'%s', " $(EQUIV_CLOCKS)); \
	sed -e "s|@TOP@|$(SYNTH_TOP)|g" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@HINTS@|$$hints|" tools/equiv.yaml > $$dir/job.yaml; \
	cd $$dir && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	{ grep -h "Verdict" $$dir/eqcheck.out || tail -5 $$dir/eqcheck.out; }; \
	echo "equivalence: $(NETLIST) against the RTL, exit $${status:-0}, report in $$dir"; \
	exit $${status:-0}
