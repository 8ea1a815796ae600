# ==============================================================================
# checks.mk
# Simulator invocation lines of the project's checks
# ==============================================================================

POPPY ?= poppy

SCAN_SHIFT   := $(PINNED) python3 tools/scan_shift.py --simulator $(POPPY) --threads $(THREADS)
XCHECK       := $(PINNED) python3 tools/xcheck.py --simulator $(POPPY) --threads $(THREADS)
MUTANT_PROOF := $(PINNED) python3 tools/mutant_proof.py --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET_S)
