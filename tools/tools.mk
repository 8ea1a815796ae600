# ==============================================================================
# tools.mk
# Tool paths and invocation lines
# ==============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
KLAYOUT  ?= klayout
SIGNOFF  ?= signoff

# ------------------------------------------------------------------------------
# Threads, pinned to a fixed set of cores
# ------------------------------------------------------------------------------

THREADS ?= 4
CPUS    ?= 0-3
PINNED  := taskset -c $(CPUS)

# An undecided proof fails like a difference. The tile's proof takes about
# ten seconds with the synthesis stages as hints.
EQUIVALENCE_BUDGET_S ?= 1200

# ------------------------------------------------------------------------------
# Invocation lines: each takes a script and writes its log to standard output
# ------------------------------------------------------------------------------

SYNTHESIZE  := $(PINNED) $(GATESYN) tools/synth.tcl
EQUIVALENCE := $(PINNED) python3 tools/eqcheck.py --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET_S)
LAYOUT      := $(PINNED) $(LAYPNR) -no_splash -threads $(THREADS) -exit
PICTURE     := QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -no_splash -threads $(THREADS) -exit
EXTRACT     := $(PINNED) $(OPENROAD) -no_splash -threads $(THREADS) -exit
STREAM      := $(PINNED) $(KLAYOUT) -zz

# ------------------------------------------------------------------------------
# Options of the layout tool's own, beyond OpenROAD's
# ------------------------------------------------------------------------------

# Its tree builder spends skew on timing unless -max_skew bounds it, and
# copies clock gates unless told not to.
CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -no_gate_clones

# Its repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. At the top that took 27,739 buffers
# after global routing, which then overflowed, so the cures are turned off
# there. The tile has no blocks and keeps the tool's defaults.
LAYOUT_SETTINGS_tfp_top  = set_signoff_parts -noise_cures 0
LAYOUT_SETTINGS_tfp_tile =
LAYOUT_SETTINGS          = $(LAYOUT_SETTINGS_$(LEVEL))

# A detailed route that does not close stops once its count falls slowly. A
# time limit keeps it starting anew while that gains, which the top needs at
# the channel mouths beside its east archive fence.
ROUTE_OPTIONS_tfp_top  = -droute_time_limit 1800
ROUTE_OPTIONS_tfp_tile =
ROUTE_OPTIONS          = $(ROUTE_OPTIONS_$(LEVEL))
