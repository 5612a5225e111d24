# ============================================================================
# model.mk : Murphi protocol models, checked with rumur
# ============================================================================

MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS := 4
MODEL_LIMIT   := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.m

.PHONY: model model-link model-rsp model-link-retry-full model-rsp-gray-tags

model: model-link model-rsp model-link-retry-full model-rsp-gray-tags

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/link.m: murphi/link.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/rsp_return.m: murphi/rsp_return.m
	@mkdir -p $(@D)
	cp $< $@

# The wrong designs: a retry buffer as large as the pointer space, and a
# Gray-coded tag count modulo twice TAGS.
$(MODEL_DIR)/link_retry_full.m: murphi/link.m
	@mkdir -p $(@D)
	sed 's/^  RETRY    : [0-9]*;/  RETRY    : 4;/' $< > $@
	grep -q '^  RETRY    : 4;' $@

$(MODEL_DIR)/rsp_gray_tags.m: murphi/rsp_return.m
	@mkdir -p $(@D)
	sed 's/^  CNT_MOD  : [0-9]*;/  CNT_MOD  : 6;/' $< > $@
	grep -q '^  CNT_MOD  : 6;' $@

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

model-link: $(MODEL_DIR)/link
	$(call model_pass,link)

model-rsp: $(MODEL_DIR)/rsp_return
	$(call model_pass,rsp_return)

model-link-retry-full: $(MODEL_DIR)/link_retry_full
	$(call model_fail,link_retry_full,error trace for)

model-rsp-gray-tags: $(MODEL_DIR)/rsp_gray_tags
	$(call model_fail,rsp_gray_tags,free tags seen on cclk never exceed the truth)
