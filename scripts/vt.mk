# ============================================================================
# vt.mk : SLVT share of a stage's cells
# ============================================================================

VT_DESIGN ?= $(FLOW_DIR)/5_place.def
VT_CASES  := vt_share_under.def:0 vt_share_over.v:1 vt_share_unknown.def:2

.PHONY: vt-share vt-share-selftest

vt-share:
	python3 scripts/vt_share.py $(VT_DESIGN)

# Each case must end with its own exit status: a pass, a share over the
# limit, or a master that the script cannot place
vt-share-selftest:
	@for case in $(VT_CASES); do \
	  file=$${case%:*}; \
	  wanted=$${case#*:}; \
	  status=0; \
	  python3 scripts/vt_share.py tests/cases/$$file > /dev/null || status=$$?; \
	  if [ $$status -ne $$wanted ]; then \
	    echo "vt-share-selftest: $$file gave exit $$status, expected $$wanted"; \
	    exit 1; \
	  fi; \
	  echo "vt-share-selftest: $$file gives exit $$status as it should"; \
	done
	@echo "vt-share-selftest: PASS"
