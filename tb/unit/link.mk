# ============================================================================
# link.mk : link unit benches
# ============================================================================

LINK_UNIT_BUILD := $(BUILD)/unit
LINK_UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style
LINK_UNIT_FILES := rtl/truckee_pkg.sv rtl/link_pkg.sv rtl/cell_sync.sv rtl/ram_retry.sv \
                   models/fakeram_256x128.sv rtl/link_pass_fifo.sv rtl/link_rx.sv rtl/link_tx.sv
LINK_UNIT_RUNS  := link_loopback

.PHONY: unit-link $(addprefix unit-,$(LINK_UNIT_RUNS))
unit-link: $(addprefix unit-,$(LINK_UNIT_RUNS))

# A run passes only on its own PASS line
$(addprefix unit-,$(LINK_UNIT_RUNS)): unit-%: tb/unit/%_tb.sv $(LINK_UNIT_FILES)
	rm -rf $(LINK_UNIT_BUILD)/$*
	mkdir -p $(LINK_UNIT_BUILD)/$*
	$(VERILATOR) $(LINK_UNIT_FLAGS) --top-module $*_tb -Mdir $(LINK_UNIT_BUILD)/$* \
	  $(LINK_UNIT_FILES) $< > $(LINK_UNIT_BUILD)/$*.build.log 2>&1 || { tail -30 $(LINK_UNIT_BUILD)/$*.build.log; exit 1; }
	$(LINK_UNIT_BUILD)/$*/V$*_tb $(LINK_UNIT_ARGS) | tee $(LINK_UNIT_BUILD)/$*.log
	! grep -qE '%Error|Assertion failed' $(LINK_UNIT_BUILD)/$*.log
	grep -qE '^[A-Z_ ]*PASS$$' $(LINK_UNIT_BUILD)/$*.log
