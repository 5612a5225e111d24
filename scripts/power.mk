# ============================================================================
# power.mk : power by kind, enable shares and the gating estimate
# ============================================================================

SHARES_DIR   := $(BUILD)/enable_shares
SHARES_TEST  := workload
SHARES_JOBS  := 4
SHARES_TOOLS := yosys $(VERILATOR) python3

# The bench's own compile options, with the Yosys netlist in place of the RTL
SHARES_VERILATOR = $(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SHARES_JOBS) \
                   --top-module $(BENCH_TOP) -o $(BENCH_TOP)
SHARES_RUN       = +test=$(SHARES_TEST) +period_ns=$(BENCH_PERIOD)

.PHONY: enable-shares enable-shares-tools enable-shares-selftest

enable-shares-tools:
	@for tool in $(SHARES_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "enable-shares: FAIL: $$tool is not on PATH"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Flattened design with enables
# ----------------------------------------------------------------------------
$(SHARES_DIR)/sources.f: design.json scripts/enable_shares.py | enable-shares-tools
	mkdir -p $(SHARES_DIR)
	python3 scripts/enable_shares.py sources design.json > $@.new
	mv $@.new $@

$(SHARES_DIR)/netlist.v: $(SHARES_DIR)/sources.f \
  $(call stamp,enable_shares,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) scripts/enable_shares.ys)
	rm -f $@ $(SHARES_DIR)/design.json
	yosys -q -l $(SHARES_DIR)/yosys.log scripts/enable_shares.ys > /dev/null 2>&1 \
	  || { tail -20 $(SHARES_DIR)/yosys.log; echo "enable-shares: FAIL: Yosys elaboration"; exit 1; }
	test -s $@ && test -s $(SHARES_DIR)/design.json \
	  || { echo "enable-shares: FAIL: Yosys wrote no netlist"; exit 1; }

# An unchanged netlist keeps its date, so that a change to the report alone
# does not compile the bench again
$(SHARES_DIR)/counted.v: $(SHARES_DIR)/netlist.v scripts/enable_shares.py
	python3 scripts/enable_shares.py instrument --design $(SHARES_DIR)/design.json --netlist $< \
	  --out $@.new --banks $(SHARES_DIR)/banks.json
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# RTL reference run
# ----------------------------------------------------------------------------
$(SHARES_DIR)/rtl/$(BENCH_TOP): $(call stamp,enable_shares_rtl,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES)) \
                                | enable-shares-tools
	mkdir -p $(SHARES_DIR)/rtl
	$(SHARES_VERILATOR) --Mdir $(SHARES_DIR)/rtl $(BENCH_SOURCES) > $(SHARES_DIR)/rtl/build.log 2>&1 \
	  || { tail -40 $(SHARES_DIR)/rtl/build.log; echo "enable-shares: FAIL: RTL bench build"; exit 1; }
	touch $@

$(SHARES_DIR)/rtl/$(SHARES_TEST).log: $(SHARES_DIR)/rtl/$(BENCH_TOP)
	status=0; $< $(SHARES_RUN) > $@.new 2>&1 || status=$$?; \
	echo $$status > $@.rc; mv $@.new $@

# ----------------------------------------------------------------------------
# Netlist run with counters
# ----------------------------------------------------------------------------
# The two compiles take four cores each, so the netlist waits for the RTL
$(SHARES_DIR)/netlist/$(BENCH_TOP): $(SHARES_DIR)/counted.v $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES) \
                                    | $(SHARES_DIR)/rtl/$(SHARES_TEST).log
	mkdir -p $(SHARES_DIR)/netlist
	$(SHARES_VERILATOR) --Mdir $(SHARES_DIR)/netlist $< $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES) \
	  > $(SHARES_DIR)/netlist/build.log 2>&1 \
	  || { tail -40 $(SHARES_DIR)/netlist/build.log; echo "enable-shares: FAIL: netlist bench build"; exit 1; }
	touch $@

enable-shares: $(SHARES_DIR)/netlist/$(BENCH_TOP) $(SHARES_DIR)/rtl/$(SHARES_TEST).log
	@rm -f $(SHARES_DIR)/banks.csv
	@log=$(SHARES_DIR)/netlist/$(SHARES_TEST).log; \
	status=0; $< $(SHARES_RUN) > $$log 2>&1 || status=$$?; \
	python3 scripts/enable_shares.py report --banks $(SHARES_DIR)/banks.json \
	  --log $$log --status $$status \
	  --reference $(SHARES_DIR)/rtl/$(SHARES_TEST).log --reference-status $$(cat $(SHARES_DIR)/rtl/$(SHARES_TEST).log.rc) \
	  --csv $(SHARES_DIR)/banks.csv

# ----------------------------------------------------------------------------
# Self-test on a broken log
# ----------------------------------------------------------------------------
# The report must fail on the last run's log with one bank's count line
# removed. It needs the logs of a finished enable-shares.
enable-shares-selftest:
	@log=$(SHARES_DIR)/netlist/$(SHARES_TEST).log; \
	test -s $$log || { echo "enable-shares-selftest: run make enable-shares first"; exit 1; }; \
	mkdir -p $(SHARES_DIR)/selftest; \
	broken=$(SHARES_DIR)/selftest/$(SHARES_TEST).log; \
	awk '/^ENABLE_COUNT bank / && !done { done = 1; next } { print }' $$log > $$broken; \
	status=0; \
	python3 scripts/enable_shares.py report --banks $(SHARES_DIR)/banks.json --log $$broken --status 0 \
	  --reference $(SHARES_DIR)/rtl/$(SHARES_TEST).log --csv $(SHARES_DIR)/selftest/banks.csv \
	  > $(SHARES_DIR)/selftest/report.log 2>&1 || status=$$?; \
	cat $(SHARES_DIR)/selftest/report.log; \
	if [ $$status -ne 1 ]; then echo "enable-shares-selftest: report gave exit $$status, expected 1"; exit 1; fi; \
	echo "enable-shares-selftest: PASS"

# ----------------------------------------------------------------------------
# Power by kind
# ----------------------------------------------------------------------------
# The sign-off's power check gives each instance's power in its workload
# run. The split adds it up by the kind of cell that the layout made, and
# gives each register its flops and its share of the clock leaves that
# drive them. POWER_RUN is that check's folder and POWER_DEF the layout it
# read.
POWER_DIR  ?= $(BUILD)/power
POWER_RUN  ?= $(BUILD)/signoff/truckee
POWER_DEF  ?= $(FLOW_DIR)/final.def
POWER_NAME ?= $(notdir $(POWER_RUN))

.PHONY: power-split power-split-selftest power-estimate

power-split:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --synthesized $(FLOW_DIR)/1_floorplan.def --final $(POWER_DEF) --lef $(CELL_LEFS) \
	  --registers $(POWER_DIR)/registers_$(POWER_NAME).csv --out $(POWER_DIR)/split_$(POWER_NAME).txt

# The split must fail on the instance table with one cell's line removed
power-split-selftest:
	@mkdir -p $(POWER_DIR)/selftest
	@awk -F'\t' 'NR > 1 && $$2 ~ /^SDF/ && !done { done = 1; next } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/selftest/instances.tsv
	@if python3 scripts/power_split.py --instances $(POWER_DIR)/selftest/instances.tsv \
	  --report $(POWER_RUN)/report.json --synthesized $(FLOW_DIR)/1_floorplan.def --final $(POWER_DEF) \
	  --lef $(CELL_LEFS) --registers $(POWER_DIR)/selftest/registers.csv --out $(POWER_DIR)/selftest/split.txt \
	  > $(POWER_DIR)/selftest/split.log 2>&1; then \
	  echo "power-split-selftest: a table without one flop passed"; exit 1; fi
	@tail -1 $(POWER_DIR)/selftest/split.log
	@echo "power-split-selftest: PASS"

# ----------------------------------------------------------------------------
# Gating estimate
# ----------------------------------------------------------------------------
# Release 1.1's power by register, its clock leaves and the measured enable
# shares give the standard-cell power with the gated banks. A gate with its
# clock shut costs about 2.8 fJ a cycle at TT (its clock pin's 2.2 fF and
# the internal energy of Liberty's tables), 3.5 uW at 1.25 GHz, taken as 4.
# Half of the hold buffers at SRAM inputs are taken to go with the SRAM
# clocks a tree level earlier.
POWER_GATED   := g_link[*].u_link_tx.u_pass_fifo.store g_link[*].u_rsp_return.table_base \
                 g_link[*].u_rsp_return.table_lng g_link[*].u_rsp_return.table_tag \
                 g_link[*].u_rsp_return.table_slid
POWER_GATES   := 160
POWER_GATE_UW := 4
POWER_HOLD_MW := 0.33
POWER_GOAL    := 15

power-estimate: enable-shares power-split
	python3 scripts/power_estimate.py --split $(POWER_DIR)/split_$(POWER_NAME).txt \
	  --registers $(POWER_DIR)/registers_$(POWER_NAME).csv --banks $(SHARES_DIR)/banks.csv \
	  --gated $(foreach register,$(POWER_GATED),'$(register)') --gates $(POWER_GATES) \
	  --gate-uw $(POWER_GATE_UW) --hold-mw $(POWER_HOLD_MW) --goal $(POWER_GOAL) \
	  --out $(POWER_DIR)/estimate_$(POWER_NAME).txt
