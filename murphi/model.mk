# ============================================================================
# model.mk : Murphi protocol models, checked with rumur
# ============================================================================

MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS := 4
MODEL_LIMIT   := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.m

# One link run for each kind of fault and one response-return run for each
# kind of reset, so that each stays within the limit
LINK_KINDS := 0 1 2 3 4
LINK_RUNS  := $(addprefix link_kind,$(LINK_KINDS))
RSP_RESETS := 0 1 2
RSP_RUNS   := $(addprefix rsp_reset,$(RSP_RESETS))

.PHONY: model model-link model-rsp model-link-reclaim-all model-rsp-gray-tags model-rsp-entries-only
.PHONY: model-rsp-no-drain
.PHONY: $(addprefix model-,$(LINK_RUNS)) $(addprefix model-,$(RSP_RUNS))

model: model-link model-rsp model-link-reclaim-all model-rsp-gray-tags model-rsp-entries-only \
       model-rsp-no-drain

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/link_kind%.m: murphi/link.m
	@mkdir -p $(@D)
	sed 's/^  KIND     : [0-9]*;/  KIND     : $*;/' $< > $@
	grep -q '^  KIND     : $*;' $@

$(MODEL_DIR)/rsp_reset%.m: murphi/rsp_return.m
	@mkdir -p $(@D)
	sed 's/^  RESET    : [0-9]*;/  RESET    : $*;/' $< > $@
	grep -q '^  RESET    : $*;' $@

# The wrong designs: a replay cut short by a new request that takes back
# the tokens of the whole retry buffer, slot counts Gray-coded modulo twice
# TAGS, release that waits for completed entries alone, and a cclk side that
# opens after an lclk reset before the responses owed have arrived.
$(MODEL_DIR)/link_reclaim_all.m: murphi/link.m
	@mkdir -p $(@D)
	sed 's/^  KIND     : [0-9]*;/  KIND     : 4;/; s/^  RECLAIM  : [0-9]*;/  RECLAIM  : 1;/' $< > $@
	grep -q '^  RECLAIM  : 1;' $@

$(MODEL_DIR)/rsp_gray_tags.m: murphi/rsp_return.m
	@mkdir -p $(@D)
	sed 's/^  CNT_MOD  : [0-9]*;/  CNT_MOD  : 6;/' $< > $@
	grep -q '^  CNT_MOD  : 6;' $@

$(MODEL_DIR)/rsp_entries_only.m: murphi/rsp_return.m tests/cases/rsp_entries_only.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/rsp_entries_only.patch > $@

$(MODEL_DIR)/rsp_no_drain.m: murphi/rsp_return.m tests/cases/rsp_no_drain.patch
	@mkdir -p $(@D)
	patch -s -o - $< tests/cases/rsp_no_drain.patch | sed 's/^  RESET    : [0-9]*;/  RESET    : 1;/' > $@
	grep -q '^  RESET    : 1;' $@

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

model-rsp-gray-tags: $(MODEL_DIR)/rsp_gray_tags
	$(call model_fail,rsp_gray_tags,count code changed in more than one bit)

model-rsp-entries-only: $(MODEL_DIR)/rsp_entries_only
	$(call model_fail,rsp_entries_only,deadlock)

model-rsp-no-drain: $(MODEL_DIR)/rsp_no_drain
	$(call model_fail,rsp_no_drain,response for a slot that holds another request or none)
