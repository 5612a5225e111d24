# ============================================================================
# link.mk : link unit benches
# ============================================================================

# LINK_UNIT_RTL names the RTL under test, such as the ECO's patched copy
LINK_UNIT_RTL   ?= rtl
LINK_UNIT_BUILD ?= $(BUILD)/unit
LINK_UNIT_FLAGS := --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style
LINK_UNIT_NAMES := truckee_pkg link_pkg cell_sync cell_clock_gate ram_retry link_pass_fifo link_rx link_tx
LINK_UNIT_FILES := $(patsubst %,$(LINK_UNIT_RTL)/%.sv,$(filter-out link_pass_fifo link_rx link_tx,$(LINK_UNIT_NAMES))) \
                   models/fakeram_256x128.sv tb/sim_cells.sv $(patsubst %,$(LINK_UNIT_RTL)/%.sv,link_pass_fifo link_rx link_tx)
LINK_UNIT_BIN   := $(LINK_UNIT_BUILD)/link_loopback/Vlink_loopback_tb

# Wire delay each way for each run. The INIT round trips, from the first
# flit of a request leaving to the ninth flit of the answer arriving, are 34,
# 27 to 28, 86 and 166 lclk cycles, the last two over the 64-cycle INIT
# period.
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

# ----------------------------------------------------------------------------
# Self-tests on patched copies of the link
# ----------------------------------------------------------------------------
# Each copy must build and finish its run, and its case must fail with the
# line given. A patch that does not apply, a failed build, a crash or a run
# that passes fails the target.
#
# The receiver before the fix of row R29 frames by LNG after a failed
# packet. Its copy is patched back from release 1.0's receiver, whose idle
# timeout stays on after a failure (row R30). Since release 1.5 neither
# fault keeps end 1 in error abort, because no packet framed by LNG and no
# late rest can hold the ninth flit of a CLEAR_ERROR group. The copy of row
# R29 still acts on the TRETs that case 21 sends in error abort. Release
# 1.0's receiver alone passes every case and is not run.
#
# Cases 14 to 22 have one copy for each fault that they find, patched back
# from the present link alone. Cases 20 and 21 also run on release 1.3's
# receiver, which kept one place without proof. Its other fault, acting on
# the rest of a packet failed by a one-flit image, no longer shows in case
# 17, because that rest is now framed flit by flit and nothing framed so is
# acted on. Cases 23 to 25 run on the present receiver with release 1.4's
# rule put back, which takes every IRTRY and INIT flit alone and acts on
# flits framed alone, and case 26 with the flit behind a failure acted on.
# Case 27 runs on a transmitter that sends no poll. Cases 28 and 29 run on
# release 1.4's rule too. That copy also takes the first flit of every real
# group, so their lines name an INIT answer or START_RETRY taken at a flit
# of no group, which only an image in the data can be.
LINK_SELFTEST_CASES := rx_misframe_held rx_init_credit tx_replay_init_code tx_init_before_closure \
                       rx_reinit_no_close rx_single_dropped rx_repeat_from_failure rx_lone_unchecked \
                       rx_lone_acted rx_answer_no_hold rx_lone_no_exemption rx_single_place_images \
                       rx_single_place_control rx_places_any_header rx_single_control_tret \
                       rx_single_control_init rx_single_control_clear rx_single_control_answer \
                       rx_single_control_start rx_behind_failure tx_no_poll
LINK_SELFTEST_ROOT  := $(LINK_UNIT_BUILD)/selftest

rx_misframe_held_PATCH   := tests/cases/rx_frozen.patch tests/cases/rx_misframe_held.patch
rx_misframe_held_LATENCY := 4
rx_misframe_held_CASE    := 21
rx_misframe_held_LINE    := ^ERROR [0-9]+: case 21: end 1 acted on [0-9]+ packets, [0-9]+ link control packets and [0-9]+ data packets arrived good$$

# Credit and replay of two-flit packets with CMD 04
rx_init_credit_PATCH        := tests/cases/rx_init_credit.patch
rx_init_credit_LATENCY      := 4
rx_init_credit_CASE         := 14
rx_init_credit_LINE         := ^ERROR [0-9]+: case 14: end 1 holds [0-9]+ tokens while end 0 has [0-9]+ free entries$$
tx_replay_init_code_PATCH   := tests/cases/tx_replay_init_code.patch
tx_replay_init_code_LATENCY := 4
tx_replay_init_code_CASE    := 14
tx_replay_init_code_LINE    := ^ERROR [0-9]+: case 14: end 0 holds [0-9]+ tokens while end 1 has [0-9]+ free entries$$

# Packet open at a re-initialization
tx_init_before_closure_PATCH   := tests/cases/tx_init_before_closure.patch
tx_init_before_closure_LATENCY := 0
tx_init_before_closure_CASE    := 15
tx_init_before_closure_LINE    := ^ERROR [0-9]+: case 15: end 0 holds 6[5-9] tokens while end 1 has 64 free entries \(3-flit packet\)$$
rx_reinit_no_close_PATCH       := tests/cases/rx_reinit_no_close.patch
rx_reinit_no_close_LATENCY     := 4
rx_reinit_no_close_CASE        := 15
rx_reinit_no_close_LINE        := ^ERROR [0-9]+: case 15: end 0 delivered up to packet [0-9]+ of [0-9]+, [1-9][0-9]* counted lost \([0-9]-flit packet\)$$

# Retry request after a failed packet
rx_single_dropped_PATCH        := tests/cases/rx_single_dropped.patch
rx_single_dropped_LATENCY      := 4
rx_single_dropped_CASE         := 16
rx_single_dropped_LINE         := ^ERROR [0-9]+: case 16: end 1 sent its retry request [0-9]+ cycles after the failed one-flit packet arrived \(1-flit packet, read side held 100 cycles\)$$
rx_repeat_from_failure_PATCH   := tests/cases/rx_repeat_from_failure.patch
rx_repeat_from_failure_LATENCY := 30
rx_repeat_from_failure_CASE    := 16
rx_repeat_from_failure_LINE    := ^ERROR [0-9]+: case 16: end 1 repeated its retry request [0-9] cycles after it left \(2-flit packet, read side held 47[1-3] cycles\)$$

# Link control packets inside an open packet
rx_lone_unchecked_PATCH   := tests/cases/rx_lone_unchecked.patch
rx_lone_unchecked_LATENCY := 4
rx_lone_unchecked_CASE    := 17
rx_lone_unchecked_LINE    := ^ERROR [0-9]+: case 17: end 1 wrote a flit that is a whole TRET packet into its buffer$$
rx_lone_acted_PATCH       := tests/cases/rx_lone_acted.patch
rx_lone_acted_LATENCY     := 4
rx_lone_acted_CASE        := 17
rx_lone_acted_LINE        := ^ERROR [0-9]+: case 17: end 1 acted on [0-9]+ packets, [0-9]+ link control packets and [0-9]+ data packets arrived good$$

# End that comes up late
rx_answer_no_hold_PATCH   := tests/cases/rx_answer_no_hold.patch
rx_answer_no_hold_LATENCY := 0
rx_answer_no_hold_CASE    := 18
rx_answer_no_hold_LINE    := ^ERROR [0-9]+: case 18: end 1 delivered up to packet [0-9]+ of [0-9]+, [0-9]+ counted lost \(end 1 up 0 cycles after a request passed it\)$$

# Legal data holding a whole one-flit packet
rx_lone_no_exemption_PATCH   := tests/cases/rx_lone_no_exemption.patch
rx_lone_no_exemption_LATENCY := 30
rx_lone_no_exemption_CASE    := 19
rx_lone_no_exemption_LINE    := ^ERROR [0-9]+: case 19: end 1 sent [2-9][0-9]* retry requests, one expected \(TRET image as flit 1 of a 3-flit write\)$$

# Places kept only from a packet proven legal
rx_single_place_images_PATCH    := tests/cases/rx_single_place.patch
rx_single_place_images_LATENCY  := 4
rx_single_place_images_CASE     := 20
rx_single_place_images_LINE     := ^ERROR [0-9]+: case 20: end 1 sent [2-9][0-9]* retry requests, one expected \(TRET image as flit 2 and read image as flit 6 of a 9-flit write\)$$
rx_single_place_control_PATCH   := tests/cases/rx_single_place.patch
rx_single_place_control_LATENCY := 0
rx_single_place_control_CASE    := 21
rx_single_place_control_LINE    := ^ERROR [0-9]+: case 21: end 1 wrote a flit that is a whole TRET packet into its buffer$$

# Kept places passed under any header, so that a PRET raised ahead of the
# replay carries a TRET through as data
rx_places_any_header_PATCH   := tests/cases/rx_places_any_header.patch
rx_places_any_header_LATENCY := 4
rx_places_any_header_CASE    := 22
rx_places_any_header_LINE    := ^ERROR [0-9]+: case 22: end 1 wrote a flit that is a whole TRET packet into its buffer \(read image as flit 1 of a 3-flit write, PRET raised to 3 flits\)$$

# IRTRY and INIT taken only as groups, and nothing framed alone acted on
rx_single_control_tret_PATCH    := tests/cases/rx_single_control.patch
rx_single_control_tret_LATENCY  := 30
rx_single_control_tret_CASE     := 23
rx_single_control_tret_LINE     := ^ERROR [0-9]+: case 23: end 1 holds [0-9]+ tokens while end 0 has 64 free entries \(TRET image as flit 1 of a 3-flit write behind a failed read\)$$
rx_single_control_init_PATCH    := tests/cases/rx_single_control.patch
rx_single_control_init_LATENCY  := 4
rx_single_control_init_CASE     := 24
rx_single_control_init_LINE     := ^ERROR [0-9]+: case 24: end 1 reset its link state [1-9][0-9]* times and sent [0-9]+ INIT answers, none expected \(INIT request image as flit 1 of a 3-flit write behind a failed read\)$$
rx_single_control_clear_PATCH   := tests/cases/rx_single_control.patch
rx_single_control_clear_LATENCY := 0
rx_single_control_clear_CASE    := 25
rx_single_control_clear_LINE    := ^ERROR [0-9]+: case 25: end 1 left error abort [0-9]+ times, [1-9][0-9]* of them at no flit of a CLEAR_ERROR group, for [0-9]+ groups$$
# INIT answer images reaching an end in INIT wait, and a START_RETRY image
# inside the window reaching an end that frames each flit alone
rx_single_control_answer_PATCH   := tests/cases/rx_single_control.patch
rx_single_control_answer_LATENCY := 4
rx_single_control_answer_CASE    := 28
rx_single_control_answer_LINE    := ^ERROR [0-9]+: case 28: end 1 left INIT wait at a flit of no INIT answer group \(INIT answer images in 9-flit writes behind a START_RETRY outside the window\)$$
rx_single_control_start_PATCH    := tests/cases/rx_single_control.patch
rx_single_control_start_LATENCY  := 4
rx_single_control_start_CASE     := 29
rx_single_control_start_LINE     := ^ERROR [0-9]+: case 29: end 1 took a retry request at a flit of no START_RETRY group \(START_RETRY image at the last acknowledged pointer behind a failed read\)$$
rx_behind_failure_PATCH         := tests/cases/rx_behind_failure.patch
rx_behind_failure_LATENCY       := 4
rx_behind_failure_CASE          := 26
rx_behind_failure_LINE          := ^ERROR [0-9]+: case 26: end 1 holds [0-9]+ tokens while end 0 has [0-9]+ free entries.*$$

# Retry request that waits for a read side which waits for its own
# transmitter. Without polls the link stops for good. The case allows ten
# poll rounds, each a 64-cycle poll period, a round trip of 2 * 4 + 26
# cycles and 64 cycles to spend an answer's tokens, 1620 cycles in all at
# a wire delay of 4, where the present link sends the request after 216.
tx_no_poll_PATCH   := tests/cases/tx_no_poll.patch
tx_no_poll_LATENCY := 4
tx_no_poll_CASE    := 27
tx_no_poll_LINE    := ^ERROR [0-9]+: case 27: end 1 sent no retry request within 1620 cycles after the failed write arrived \(0 polls, 0 answers\)$$

.PHONY: unit-link-selftest $(addprefix unit-link-selftest-,$(LINK_SELFTEST_CASES))
unit-link-selftest: $(addprefix unit-link-selftest-,$(LINK_SELFTEST_CASES))
	@echo "unit-link-selftest: PASS"

$(addprefix unit-link-selftest-,$(LINK_SELFTEST_CASES)): unit-link-selftest-%:
	rm -rf $(LINK_SELFTEST_ROOT)/$*
	mkdir -p $(LINK_SELFTEST_ROOT)/$*
	cp -r models tb $(LINK_SELFTEST_ROOT)/$*/
	cp -r $(LINK_UNIT_RTL) $(LINK_SELFTEST_ROOT)/$*/rtl
	$(foreach patch,$($*_PATCH),patch -s -d $(LINK_SELFTEST_ROOT)/$* -p1 --fuzz=0 < $(patch) && ) true
	cd $(LINK_SELFTEST_ROOT)/$* && $(VERILATOR) $(LINK_UNIT_FLAGS) --top-module link_loopback_tb -Mdir verilator \
	  $(subst $(LINK_UNIT_RTL)/,rtl/,$(LINK_UNIT_FILES)) tb/unit/link_loopback_tb.sv > build.log 2>&1 \
	  || { tail -20 build.log; echo "unit-link-selftest: $* did not build"; exit 1; }
	$(LINK_SELFTEST_ROOT)/$*/verilator/Vlink_loopback_tb +latency=$($*_LATENCY) > $(LINK_SELFTEST_ROOT)/$*/run.log 2>&1 \
	  || { tail -5 $(LINK_SELFTEST_ROOT)/$*/run.log; echo "unit-link-selftest: $* did not finish its run"; exit 1; }
	grep -q '^LOOPBACK FAIL' $(LINK_SELFTEST_ROOT)/$*/run.log \
	  || { tail -5 $(LINK_SELFTEST_ROOT)/$*/run.log; echo "unit-link-selftest: $* did not fail the run"; exit 1; }
	grep -qE '$($*_LINE)' $(LINK_SELFTEST_ROOT)/$*/run.log \
	  || { grep ERROR $(LINK_SELFTEST_ROOT)/$*/run.log | head -5; echo "unit-link-selftest: $* failed, but not on its case $($*_CASE) line"; exit 1; }
	@grep -E '$($*_LINE)' $(LINK_SELFTEST_ROOT)/$*/run.log
	@echo "unit-link-selftest: $* fails case $($*_CASE) as it should"
