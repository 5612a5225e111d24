# ============================================================================
# constraints.mk : checks of the constraints by mode
# ============================================================================

EARLY_DIR := $(BUILD)/signoff_early

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# The three modes read on the synthesized netlist, with ideal clocks: limits,
# unconstrained paths, crossing bounds and the reason of every exception
.PHONY: constraints-check
constraints-check: $(SYNTH_NETLIST)
	$(SIGNOFF) run signoff/truckee.toml --early $(SYNTH_NETLIST) --out $(EARLY_DIR)
