# ============================================================================
# unit.mk : crossbar and register port unit tests
# ============================================================================

UNIT_BUILD := $(BUILD)/unit
UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style

UNIT_XBAR_FILES := rtl/truckee_pkg.sv rtl/xbar_arbiter.sv rtl/xbar_output_queue.sv \
                   rtl/xbar_request_switch.sv rtl/xbar_response_switch.sv rtl/xbar.sv \
                   tb/unit/xbar_tb.sv
UNIT_REG_FILES  := rtl/truckee_pkg.sv rtl/cell_sync.sv rtl/reg_channel.sv rtl/reg_domain.sv \
                   rtl/reg_port.sv tb/unit/reg_port_tb.sv

.PHONY: unit unit-xbar unit-reg-port unit-req-rsp
unit: unit-xbar unit-reg-port unit-link unit-req-rsp

# A run passes only on its own PASS line
unit-xbar:
	rm -rf $(UNIT_BUILD)/xbar
	mkdir -p $(UNIT_BUILD)/xbar
	$(VERILATOR) $(UNIT_FLAGS) --top-module xbar_tb -Mdir $(UNIT_BUILD)/xbar $(UNIT_XBAR_FILES)
	$(UNIT_BUILD)/xbar/Vxbar_tb | tee $(UNIT_BUILD)/xbar.log
	grep -q '^PASS xbar$$' $(UNIT_BUILD)/xbar.log

unit-reg-port:
	rm -rf $(UNIT_BUILD)/reg_port
	mkdir -p $(UNIT_BUILD)/reg_port
	$(VERILATOR) $(UNIT_FLAGS) --top-module reg_port_tb -Mdir $(UNIT_BUILD)/reg_port $(UNIT_REG_FILES)
	$(UNIT_BUILD)/reg_port/Vreg_port_tb | tee $(UNIT_BUILD)/reg_port.log
	grep -q '^PASS reg_port$$' $(UNIT_BUILD)/reg_port.log

unit-req-rsp:
	bash tb/unit/run_req_rsp.sh
