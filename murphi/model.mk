# ============================================================================
# model.mk : Murphi protocol models, checked with rumur
# ============================================================================

MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS := 3
MODEL_LIMIT   := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.m

# One link run for each kind of fault and one response-return run for each
# kind of reset, so that each stays within the limit
LINK_KINDS := 0 1 2 3 4 5 6 7 8
LINK_RUNS  := $(addprefix link_kind,$(LINK_KINDS))
RSP_RESETS := 0 1 2
RSP_RUNS   := $(addprefix rsp_reset,$(RSP_RESETS))

LINK_WRONG := model-link-reclaim-all model-link-answer-no-hold model-link-flit-framed \
              model-link-room-unchecked model-link-close-late model-link-init-recount \
              model-link-one-place model-link-kept-unproved model-link-kept-header \
              model-link-no-group
RSP_WRONG  := model-rsp-gray-tags model-rsp-entries-only model-rsp-no-drain

.PHONY: model model-link model-rsp $(LINK_WRONG) $(RSP_WRONG)
.PHONY: $(addprefix model-,$(LINK_RUNS)) $(addprefix model-,$(RSP_RUNS))

model: model-link model-rsp $(LINK_WRONG) $(RSP_WRONG)

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# $(call model_copy,CONSTANT=VALUE ...) writes the model with those
# constants changed, and fails if a name is not found.
model_set   = -e 's/^\(  $(1) *:\) [0-9]*;/\1 $(2);/'
model_check = grep -q '^  $(1) *: $(2);' $@
define model_copy
	@mkdir -p $(@D)
	sed $(foreach c,$(1),$(call model_set,$(word 1,$(subst =, ,$(c))),$(word 2,$(subst =, ,$(c))))) $< > $@
	$(foreach c,$(1),$(call model_check,$(word 1,$(subst =, ,$(c))),$(word 2,$(subst =, ,$(c)))) && ) true
endef

$(MODEL_DIR)/link_kind%.m: murphi/link.m
	$(call model_copy,KIND=$*)

# Images need a packet of 3 flits, so kind 7 runs at larger sizes. Kind 8
# keeps the sizes of kinds 0 to 6, with one image place in a packet.
LINK_LONG := DEPTH=3 MAX_LNG=3 TOTALS=4 PTRS=5 IMAGES=1

$(MODEL_DIR)/link_kind7.m: murphi/link.m
	$(call model_copy,KIND=7 $(LINK_LONG))

$(MODEL_DIR)/link_kind8.m: murphi/link.m
	$(call model_copy,KIND=8 IMAGES=1)

$(MODEL_DIR)/rsp_reset%.m: murphi/rsp_return.m
	$(call model_copy,RESET=$*)

# The wrong designs of the link: a replay cut short by a new request that
# takes back the tokens of the whole retry buffer, an end that leaves INIT
# wait on an answer without hold, an open packet that takes in a valid
# one-flit packet, a header longer than the free entries that is written,
# a first INIT that leaves before the open packet is closed, and INITs
# whose RTC counts the entries of a packet that failed in the exchange.
$(MODEL_DIR)/link_reclaim_all.m: murphi/link.m
	$(call model_copy,KIND=4 RECLAIM=1)

$(MODEL_DIR)/link_answer_no_hold.m: murphi/link.m
	$(call model_copy,KIND=5 ANSWER_HOLD=0)

$(MODEL_DIR)/link_flit_framed.m: murphi/link.m
	$(call model_copy,KIND=3 FLIT_CHECK=0)

$(MODEL_DIR)/link_room_unchecked.m: murphi/link.m
	$(call model_copy,KIND=3 ROOM_CHECK=0)

$(MODEL_DIR)/link_close_late.m: murphi/link.m
	$(call model_copy,KIND=6 CLOSE_FIRST=0)

$(MODEL_DIR)/link_init_recount.m: murphi/link.m
	$(call model_copy,KIND=5 INIT_FROZEN=0)

# Release 1.3's one kept place, taken without the proof, every image place
# kept without the proof, and proven places passed under any header of
# their LNG
$(MODEL_DIR)/link_one_place.m: murphi/link.m
	$(call model_copy,KIND=7 $(LINK_LONG) KEPT=1 PROOF=0)

$(MODEL_DIR)/link_kept_unproved.m: murphi/link.m
	$(call model_copy,KIND=8 IMAGES=1 PROOF=0)

$(MODEL_DIR)/link_kept_header.m: murphi/link.m
	$(call model_copy,KIND=8 IMAGES=1 KEPT_HEADER=0)

# Release 1.4, which acts on a lone control packet or image while it frames
# flits alone. One thread makes the search, and so its trace, the same in
# every run.
$(MODEL_DIR)/link_no_group.m: murphi/link.m
	$(call model_copy,KIND=8 IMAGES=1 GROUP=0)

$(MODEL_DIR)/link_no_group.c: MODEL_THREADS := 1

# The wrong designs of the response return: slot counts Gray-coded modulo
# twice TAGS, release that waits for completed entries alone, and a cclk
# side that opens after an lclk reset before the responses owed have
# arrived.
$(MODEL_DIR)/rsp_gray_tags.m: murphi/rsp_return.m
	$(call model_copy,CNT_MOD=6)

$(MODEL_DIR)/rsp_entries_only.m: murphi/rsp_return.m tests/cases/rsp_entries_only.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/rsp_entries_only.patch > $@

$(MODEL_DIR)/rsp_no_drain.m: murphi/rsp_return.m tests/cases/rsp_no_drain.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/rsp_no_drain.patch | sed $(call model_set,RESET,1) > $@
	$(call model_check,RESET,1)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call model_pass,NAME) runs a verifier that must find no error in time.
define model_pass
	@echo "model: $(1)"
	@rc=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log || rc=$$?; \
	  tail -n 4 $(MODEL_DIR)/$(1).log; \
	  if [ $$rc -eq 124 ]; then echo "model: $(1) ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    grep -A 2 'error trace for' $(MODEL_DIR)/$(1).log || true; \
	    echo "model: $(1) failed"; exit 1; fi
endef

# $(call model_fail,NAME,TEXT) runs a verifier whose log must hold TEXT.
define model_fail
	@echo "model: $(1), expected to fail"
	@rc=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log || rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "model: $(1) ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$rc -eq 0 ] || ! grep -q '$(2)' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1) did not find: $(2)"; exit 1; fi; \
	  grep -A 2 'error trace for' $(MODEL_DIR)/$(1).log
endef

model-link: $(addprefix model-,$(LINK_RUNS))

$(addprefix model-,$(LINK_RUNS)): model-%: $(MODEL_DIR)/%
	$(call model_pass,$*)

model-rsp: $(addprefix model-,$(RSP_RUNS))

$(addprefix model-,$(RSP_RUNS)): model-%: $(MODEL_DIR)/%
	$(call model_pass,$*)

model-link-reclaim-all: $(MODEL_DIR)/link_reclaim_all
	$(call model_fail,link_reclaim_all,tokens above the buffer depth)

model-link-answer-no-hold: $(MODEL_DIR)/link_answer_no_hold
	$(call model_fail,link_answer_no_hold,data packet lost)

model-link-flit-framed: $(MODEL_DIR)/link_flit_framed
	$(call model_fail,link_flit_framed,control packet written into the request buffer)

model-link-room-unchecked: $(MODEL_DIR)/link_room_unchecked
	$(call model_fail,link_room_unchecked,request buffer overflow)

model-link-close-late: $(MODEL_DIR)/link_close_late
	$(call model_fail,link_close_late,owed add up to the depth)

model-link-init-recount: $(MODEL_DIR)/link_init_recount
	$(call model_fail,link_init_recount,owed add up to the depth)

model-link-one-place: $(MODEL_DIR)/link_one_place
	$(call model_fail,link_one_place,one-flit check twice at one pointer)

model-link-kept-unproved: $(MODEL_DIR)/link_kept_unproved
	$(call model_fail,link_kept_unproved,control packet written into the request buffer)

model-link-kept-header: $(MODEL_DIR)/link_kept_header
	$(call model_fail,link_kept_header,control packet written into the request buffer)

model-link-no-group: $(MODEL_DIR)/link_no_group
	$(call model_fail,link_no_group,tokens above the buffer depth)

model-rsp-gray-tags: $(MODEL_DIR)/rsp_gray_tags
	$(call model_fail,rsp_gray_tags,count code changed in more than one bit)

model-rsp-entries-only: $(MODEL_DIR)/rsp_entries_only
	$(call model_fail,rsp_entries_only,deadlock)

model-rsp-no-drain: $(MODEL_DIR)/rsp_no_drain
	$(call model_fail,rsp_no_drain,response for a slot that holds another request or none)
