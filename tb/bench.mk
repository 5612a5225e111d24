# ============================================================================
# bench.mk : top-level testbench runs
# ============================================================================

BENCH_TOP    := tb_truckee
BENCH_FILES  := tb/tb_pkg.sv tb/ref_model.sv tb/scoreboard.sv tb/link_partner.sv \
                tb/quad_model.sv tb/reg_host.sv tb/tb_truckee.sv tb/reg_select_check.sv
BENCH_CELLS  := tb/sim_cells.sv
BENCH_MAIN   := workload read16 write64 crc_errors token_withhold valid_drop \
                reset_link reset_core reset_reg tag_wrap passthrough registers
BENCH_CASES  := link_tokens retry_loss cube_error stale_response cut_packets scan_modes \
                model_link model_init_repeat model_init_lost model_init_hold model_init_negative \
                response_fields response_order \
                reinit_long retry_control config_kept error_reuse core_write_head \
                reinit_kept_up config_switch config_reset_route lng_over_free core_status_drain answer_hold \
                model_close_late model_flit_framed model_init_recount \
                single_failure repeat_after_wait hold_idle_flit first_replay \
                model_two_images model_raised_replay model_kept_header \
                image_token_return image_init_request image_behind_error \
                model_no_group poll_behind_reads
BENCH_RUNS   := $(BENCH_MAIN) $(BENCH_CASES)
BENCH_PERIOD := 0.8888
BENCH_JOBS   ?= 4
BENCH_ARGS   ?=
BENCH_DIR    := $(BUILD)/bench
BENCH_BIN    := $(BENCH_DIR)/verilator/$(BENCH_TOP)
BENCH_SOURCES = $(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES)

.PHONY: bench bench-fourstate bench-run bench-models bench-selftest bench-lists bench-lists-selftest

# ----------------------------------------------------------------------------
# The sign-off runs the same directed cases
# ----------------------------------------------------------------------------
bench-lists:
	@python3 scripts/bench_lists.py --config signoff/truckee.toml --cases "$(BENCH_CASES)"

# A configuration without the last case must fail
bench-lists-selftest:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import re, sys; text = open("signoff/truckee.toml").read(); \
	  sys.stdout.write(re.sub(r",\s*\"\+test=" + sys.argv[1] + "\"", "", text))' $(lastword $(BENCH_CASES)) \
	  > $(BENCH_DIR)/lists_short.toml
	@! grep -q '+test=$(lastword $(BENCH_CASES))"' $(BENCH_DIR)/lists_short.toml || { echo "bench-lists-selftest: could not remove the last case"; exit 1; }
	@if python3 scripts/bench_lists.py --config $(BENCH_DIR)/lists_short.toml --cases "$(BENCH_CASES)"; then \
	  echo "bench-lists-selftest: a list without $(lastword $(BENCH_CASES)) passed"; exit 1; fi
	@echo "bench-lists-selftest: PASS"

# ----------------------------------------------------------------------------
# Judging a run
# ----------------------------------------------------------------------------
# A run passes when it exited 0, its last line is BENCH PASS and no line
# reports a failure. Verilator's closing report lines start with "- ", and
# the simulator's warnings are left out of the last line too.
define bench_judge
judge() { \
  log=$$1; rc=$$(cat $$log.rc 2>/dev/null || echo 99); \
  last=$$(grep -vE '^- |^$$|warning' $$log | tail -1 || true); \
  if [ "$$rc" = 0 ] && [ "$$last" = "BENCH PASS" ] && \
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then echo PASS; else echo FAIL; fi; \
}; \
passed=0; failed=0; \
printf '%-16s %-6s %8s  %s\n' run result seconds figures; \
for run in $(1); do \
  log=$(2)/$$run.log; verdict=$$(judge $$log); \
  figures=$$(grep '^FIGURE' $$log 2>/dev/null | cut -d' ' -f2- | tr '\n' ' ' || true); \
  printf '%-16s %-6s %8s  %s\n' $$run $$verdict "$$(cat $$log.seconds 2>/dev/null)" "$$figures"; \
  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed = 0 ]
endef

# One run: $(1) command, $(2) log folder; the run name arrives as {}
define bench_launch
mkdir -p $(2); \
printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} bash -c \
  'start=$$(date +%s.%N); $(1) +test={} $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(2)/{}.log 2>&1; \
   echo $$? > $(2)/{}.log.rc; \
   echo "$$(date +%s.%N) $$start" | awk "{printf \"%.1f\", \$$1 - \$$2}" > $(2)/{}.log.seconds'
endef

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
$(BENCH_BIN): $(call stamp,bench,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES))
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_BIN)
	@rm -rf $(BENCH_DIR)/runs
	@$(call bench_launch,$(BENCH_BIN),$(BENCH_DIR)/runs)
	@$(call bench_judge,$(BENCH_RUNS),$(BENCH_DIR)/runs)

bench-run: $(BENCH_BIN)
	@test -n "$(RUN)" || { echo "give RUN=name, one of: $(BENCH_RUNS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +test=$(RUN) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(BENCH_DIR)/runs/$(RUN).log; \
	echo $${PIPESTATUS[0]} > $(BENCH_DIR)/runs/$(RUN).log.rc; \
	echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}' > $(BENCH_DIR)/runs/$(RUN).log.seconds
	@$(call bench_judge,$(RUN),$(BENCH_DIR)/runs)

# ----------------------------------------------------------------------------
# Event simulator, four states
# ----------------------------------------------------------------------------
$(BENCH_DIR)/fourstate.f: $(call stamp,bench_fourstate,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES))
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-fourstate: $(BENCH_DIR)/fourstate.f
	@rm -rf $(BENCH_DIR)/fourstate
	@$(call bench_launch,$(SIM) -f $(BENCH_DIR)/fourstate.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --threads 1 --cache $(BENCH_DIR)/fourstate-cache,$(BENCH_DIR)/fourstate)
	@$(call bench_judge,$(BENCH_RUNS),$(BENCH_DIR)/fourstate)

# ----------------------------------------------------------------------------
# Self-test of the link partner and quadrant models, back to back
# ----------------------------------------------------------------------------
BENCH_MODEL_FILES := tb/tb_pkg.sv tb/link_partner.sv tb/quad_model.sv tb/tb_models.sv

bench-models: $(call stamp,bench_models,$(BENCH_MODEL_FILES))
	mkdir -p $(BENCH_DIR)/models
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) --top-module tb_models \
	  --Mdir $(BENCH_DIR)/models -o tb_models $(BENCH_MODEL_FILES) > $(BENCH_DIR)/models/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/models/build.log; exit 1; }
	$(BENCH_DIR)/models/tb_models > $(BENCH_DIR)/models/run.log 2>&1; echo $$? > $(BENCH_DIR)/models/run.log.rc
	@$(call bench_judge,run,$(BENCH_DIR)/models)

# ----------------------------------------------------------------------------
# Self-test of the bench's assertions on broken copies of the RTL
# ----------------------------------------------------------------------------
# Each case is a patch, a run that must fail and the assertion or message
# that must report it, with dots for spaces. gate_shut_store and
# gate_shut_slot hold one bank's clock gate shut, rx_single_place puts
# back release 1.3's receiver, rx_places_any_header passes kept places
# under any header with the kept LNG, tx_group_short sends every IRTRY and
# INIT group one flit short, and rx_alone_control acts on PRET and TRET
# while framing alone, as release 1.4 did. tx_no_poll sends no poll while a
# retry request waits, and rx_single_control takes single IRTRY and INIT
# flits and the fields of flits framed alone, as release 1.4 did. A copy
# that fails to build fails the target. The copies are built without
# optimization, because each runs once and briefly.
BENCH_SELFTEST_CASES := bench_select_unheld:registers:status_select_held \
                        bench_copy_domain_reset:config_kept:kept_routing \
                        tx_init_in_core_reset:reset_core:init_after_core \
                        occ_capture_on_entry:registers:quadrant.outputs.changed.at \
                        req_close_early:reset_link:filler.flits.of.the.cut.write.left \
                        req_tail_early:reset_link:poisoned.tail.as.flit \
                        gate_shut_store:passthrough:sent.an.unexpected \
                        gate_shut_slot:workload:header.with.LNG.0 \
                        rx_single_place:model_two_images:images.was.not.delivered \
                        rx_single_place:model_raised_replay:holding.link.1.s.control.packet \
                        rx_places_any_header:model_kept_header:control.flit.from.inside.the.raised.packet \
                        tx_group_short:cube_error:INIT.flits.in.a.row,.not.groups.of.9 \
                        tx_group_short:workload:flits.of.INIT.requests.in.a.row,.not.a.group.of.9 \
                        rx_alone_control:image_token_return:ERROR.image_token_return:.the.block.holds \
                        rx_single_control:model_no_group:went.past.the.free.entries \
                        tx_no_poll:poll_behind_reads:no.retry.request.from.the.block
BENCH_SELFTEST_OPT   := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

bench-selftest:
	@for item in $(BENCH_SELFTEST_CASES); do \
	  IFS=: read -r case run assertion <<< "$$item"; \
	  copy=$(BENCH_DIR)/selftest/$$case; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl models tb design.json $$copy/; \
	  patch -s -d $$copy -p1 < tests/cases/$$case.patch; \
	  ( cd $$copy && $(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) \
	      $(BENCH_SELFTEST_OPT) --top-module $(BENCH_TOP) --Mdir verilator -o $(BENCH_TOP) $(BENCH_SOURCES) ) \
	    > $$copy/build.log 2>&1 || { tail -20 $$copy/build.log; echo "bench-selftest: $$case did not build"; exit 1; }; \
	  $$copy/verilator/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) > $$copy/$$run.log 2>&1 \
	    && { echo "bench-selftest: $$case passed run $$run, expected a failure"; exit 1; }; \
	  grep -q "$$assertion" $$copy/$$run.log \
	    || { tail -5 $$copy/$$run.log; echo "bench-selftest: $$case failed run $$run, but not on $$assertion"; exit 1; }; \
	  echo "bench-selftest: $$case fails $$assertion in run $$run as it should"; \
	done
	@echo "bench-selftest: PASS"
