# ============================================================================
# estimate.mk : closed-loop estimate of response throughput
# ============================================================================

ESTIMATE_BUILD := $(BUILD)/estimate
ESTIMATE_FILES := rtl/truckee_pkg.sv rtl/xbar_arbiter.sv rtl/xbar_output_queue.sv \
                  rtl/xbar_request_switch.sv rtl/xbar_response_switch.sv rtl/xbar.sv \
                  tb/unit/rsp_loop_tb.sv

# switch:entries per response:reorder entries:tags:outstanding limit, and
# then, for some runs, options given as plusargs without their plus signs:
#   early=1   the slot and its entries go back to reservation as the header
#             is read, not as the tail is read
#   stages=N  registers from a quadrant's heads to the match (heads only)
#   gap=P     percent of data flits that a quadrant holds back a cycle
#   ready=P   percent of cycles a quadrant's request port is ready
ESTIMATE_RUNS := free:5:128:32:1000 every:5:128:32:1000 oldest:5:128:32:1000 \
                 present:5:128:32:1000 present:4:128:32:1000 oldest:4:128:32:1000 \
                 every:4:128:32:1000 port_oldest:4:128:32:1000 port_pending:4:128:32:1000 \
                 oldest:4:100000:1000:30 oldest:4:100000:1000:31 \
                 every:4:100000:1000:35 every:4:100000:1000:36 \
                 present:4:100000:1000:56 present:4:100000:1000:57 \
                 heads:4:128:32:1000:stages=2 heads:4:128:32:1000:stages=2,early=1 \
                 heads:4:128:32:1000:stages=1,early=1 oldest:4:128:32:1000:early=1 \
                 present:4:128:32:1000:gap=10,ready=75 heads:4:128:32:1000:stages=2,gap=10,ready=75 \
                 heads:4:128:32:1000:stages=2,early=1,gap=10,ready=75

.PHONY: estimate
estimate:
	rm -rf $(ESTIMATE_BUILD)
	mkdir -p $(ESTIMATE_BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rsp_loop_tb -Mdir $(ESTIMATE_BUILD) $(ESTIMATE_FILES) \
	  > $(ESTIMATE_BUILD)/build.log 2>&1 || { tail -30 $(ESTIMATE_BUILD)/build.log; exit 1; }
	for run in $(ESTIMATE_RUNS); do \
	  IFS=: read kind entries rob tags limit options <<< "$$run"; \
	  plusargs=; for option in $${options//,/ }; do plusargs="$$plusargs +$$option"; done; \
	  $(ESTIMATE_BUILD)/Vrsp_loop_tb +switch=$$kind +entries=$$entries +rob=$$rob +tags=$$tags \
	    +limit=$$limit +seed=1 +window=200000 $$plusargs | grep '^switch'; \
	done | tee $(ESTIMATE_BUILD)/estimate.log
	test $$(grep -c '^switch' $(ESTIMATE_BUILD)/estimate.log) -eq $(words $(ESTIMATE_RUNS))
