# ============================================================================
# equiv.mk    Equivalence command for the project checks
# ============================================================================

EQUIV_RUN = tools/equivalence/run.sh
