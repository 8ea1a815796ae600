# ==============================================================================
# tools.mk
# Tool paths and invocation lines
# ==============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# ------------------------------------------------------------------------------
# Threads, pinned to a fixed set of cores
# ------------------------------------------------------------------------------

THREADS ?= 4
CPUS    ?= 0-3
PINNED  := taskset -c $(CPUS)

# ------------------------------------------------------------------------------
# Invocation lines: each takes a script and writes its log to standard output
# ------------------------------------------------------------------------------

SYNTHESIZE := $(PINNED) $(GATESYN) tools/synth.tcl
LAYOUT     := $(PINNED) $(LAYPNR) -no_splash -threads $(THREADS) -exit
PICTURE    := QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -no_splash -threads $(THREADS) -exit
