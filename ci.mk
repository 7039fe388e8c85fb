# ============================================================================
# ci.mk    Test command of continuous integration
# ============================================================================

SIGNOFF_CONFIG = signoff/organetto_tq_2p2.toml
CI_DIR         = build/ci

.PHONY: ci tool-check

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

tool-check:
	@for tool in signoff verilator openroad klayout python3 $(SYNTH_TOOL) $(PNR_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------------

ci: tool-check
	bash scripts/ci.sh $(SIGNOFF_CONFIG) $(CI_DIR)
