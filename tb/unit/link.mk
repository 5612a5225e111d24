# ============================================================================
# link.mk : link unit benches
# ============================================================================

LINK_UNIT_BUILD := $(BUILD)/unit
LINK_UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style
LINK_UNIT_FILES := rtl/truckee_pkg.sv rtl/link_pkg.sv rtl/cell_sync.sv rtl/ram_retry.sv \
                   models/fakeram_256x128.sv rtl/link_pass_fifo.sv rtl/link_rx.sv rtl/link_tx.sv
LINK_UNIT_BIN   := $(LINK_UNIT_BUILD)/link_loopback/Vlink_loopback_tb

# Wire delay each way for each run. The INIT round trips are 18, 10, 70 and
# 150 lclk cycles, the last two over the 64-cycle INIT period.
LINK_UNIT_LATENCIES := 4 0 30 70
LINK_UNIT_RUNS      := $(addprefix unit-link-latency-,$(LINK_UNIT_LATENCIES))

.PHONY: unit-link unit-link_loopback $(LINK_UNIT_RUNS)
unit-link: $(LINK_UNIT_RUNS)
unit-link_loopback: unit-link-latency-4

$(LINK_UNIT_BIN): tb/unit/link_loopback_tb.sv $(LINK_UNIT_FILES)
	rm -rf $(LINK_UNIT_BUILD)/link_loopback
	mkdir -p $(LINK_UNIT_BUILD)/link_loopback
	$(VERILATOR) $(LINK_UNIT_FLAGS) --top-module link_loopback_tb -Mdir $(LINK_UNIT_BUILD)/link_loopback \
	  $(LINK_UNIT_FILES) $< > $(LINK_UNIT_BUILD)/link_loopback.build.log 2>&1 \
	  || { tail -30 $(LINK_UNIT_BUILD)/link_loopback.build.log; exit 1; }

# A run passes only on its own PASS line
$(LINK_UNIT_RUNS): unit-link-latency-%: $(LINK_UNIT_BIN)
	$(LINK_UNIT_BIN) +latency=$* $(LINK_UNIT_ARGS) | tee $(LINK_UNIT_BUILD)/link_loopback_latency_$*.log
	! grep -qE '%Error|Assertion failed' $(LINK_UNIT_BUILD)/link_loopback_latency_$*.log
	grep -qE '^[A-Z_ ]*PASS$$' $(LINK_UNIT_BUILD)/link_loopback_latency_$*.log
