# ==============================================================================
# timing.mk
# Flat timing and port register clocks
# ==============================================================================

.PHONY: flat-timing flat-timing-eco flat-timing-tile port-clocks-tile port-clocks-top stage-port-clocks \
        clock-relation stage-clock-relation exceptions exceptions-tile

# ------------------------------------------------------------------------------
# Flat timing: every tile copy with its own gates and wires, one session for
# each mode and corner
# ------------------------------------------------------------------------------

# With FLAT_TIMING_STRICT=0 a violation is written to the reports and does not
# stop make. A missing input, an unlinked cell or an unannotated net always does.
FLAT_TIMING_STRICT   ?= 1
FLAT_TOP_NETLIST     ?= build/tfp_top/results/7_eco.v
FLAT_TOP_SPEF        ?= build/tfp_top/results/7_eco.spef
FLAT_TILE_NETLIST    ?= build/tfp_tile/views/tfp_tile.v
FLAT_TILE_SPEF       ?= build/tfp_tile/views/tfp_tile.spef
FLAT_SRAM_LIB        ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLAT_TIMING_DIR      ?= build/tfp_top/flat_timing
FLAT_TIMING_TILE_DIR ?= build/tfp_tile/flat_timing

# $(1) design, $(2) output folder, $(3) the design's files for the script.
# A run that stops before its figures gets an ERROR line in the summary.
define flat_timing_runs
	@mkdir -p $(2) && rm -f $(2)/summary.txt
	@failed=0; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        log=$(2)/$${mode}_$${corner}.log; \
	        DESIGN_NAME=$(1) MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(1).$$mode.sdc \
	            FLAT_TIMING_DIR=$(2) FLAT_TIMING_STRICT=$(FLAT_TIMING_STRICT) $(3) \
	            $(LAYOUT) flow/flat_timing.tcl > $$log 2>&1 && continue; \
	        failed=1; \
	        grep -q "^$$mode *$$corner " $(2)/summary.txt 2>/dev/null || \
	            echo "$$mode $$corner ERROR  $$(grep -m1 -E '^Error|ERROR' $$log) (see $$log)" >> $(2)/summary.txt; \
	    done; \
	done; \
	cat $(2)/summary.txt; \
	exit $$failed
endef

flat-timing:
	$(call flat_timing_runs,tfp_top,$(FLAT_TIMING_DIR),\
	    FLAT_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK=tfp_tile \
	    FLAT_BLOCK_NETLIST=$(FLAT_TILE_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_TILE_SPEF) \
	    FLAT_MACRO_LIBS="$(FLAT_SRAM_LIB)")

# The recovered top with its recovered tiles, on the views' netlists and wires
flat-timing-eco:
	$(call flat_timing_runs,tfp_top,build/tfp_top_eco/flat_timing,\
	    FLAT_NETLIST=build/tfp_top_eco/views/tfp_top.v FLAT_SPEF=build/tfp_top_eco/views/tfp_top.spef \
	    FLAT_BLOCK=tfp_tile FLAT_BLOCK_NETLIST=build/tfp_tile_eco/views/tfp_tile.v \
	    FLAT_BLOCK_SPEF=build/tfp_tile_eco/views/tfp_tile.spef FLAT_MACRO_LIBS="$(FLAT_SRAM_LIB)")

# The tile alone, from the same files as its copies at the top
flat-timing-tile:
	$(call flat_timing_runs,tfp_tile,$(FLAT_TIMING_TILE_DIR),\
	    FLAT_NETLIST=$(FLAT_TILE_NETLIST) FLAT_SPEF=$(FLAT_TILE_SPEF) FLAT_BLOCK= FLAT_MACRO_LIBS=)

# ------------------------------------------------------------------------------
# Endpoints reached by each timing exception, tiles and SRAMs by their views
# as at sign-off, one session for each mode and corner
# ------------------------------------------------------------------------------

EXCEPTIONS_STA      ?= $(PINNED) sta -no_splash -threads 1 -exit
EXCEPTIONS_DIR      ?= build/tfp_top/exceptions
EXCEPTIONS_TILE_DIR ?= build/tfp_tile/exceptions

# $(1) design, $(2) output folder, $(3) netlist, $(4) parasitics, $(5) macro
# views with CORNER in place of the corner
define exceptions_runs
	@mkdir -p $(2) && rm -f $(2)/summary.txt
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        DESIGN_NAME=$(1) MODE=$$mode CORNER=$$corner SDC_FILE=constraints/$(1).$$mode.sdc \
	            EXCEPTIONS_DIR=$(2) EXCEPTIONS_NETLIST=$(strip $(3)) EXCEPTIONS_SPEF=$(strip $(4)) \
	            EXCEPTIONS_MACRO_LIBS="$(strip $(subst CORNER,$$corner,$(5)))" \
	            $(EXCEPTIONS_STA) flow/exceptions.tcl > $(2)/$${mode}_$${corner}.log 2>&1 || \
	            { tail -5 $(2)/$${mode}_$${corner}.log; exit 1; }; \
	    done; \
	done
	@cat $(2)/summary.txt
endef

exceptions:
	$(call exceptions_runs,tfp_top,$(EXCEPTIONS_DIR),build/tfp_top/results/7_eco.v,\
	    build/tfp_top/results/7_eco.spef,$(FLAT_SRAM_LIB) build/tfp_tile/views/tfp_tile_CORNER.lib)

exceptions-tile:
	$(call exceptions_runs,tfp_tile,$(EXCEPTIONS_TILE_DIR),build/tfp_tile/results/7_eco.v,\
	    build/tfp_tile/results/7_eco.spef,)

# ------------------------------------------------------------------------------
# Clock arrival at the port registers of each level, tiles and SRAMs as macros
# ------------------------------------------------------------------------------

PORT_CLOCK_NAMES_tfp_tile = clk
PORT_CLOCK_NAMES_tfp_top  = clk axi_clk
# 5% of the 1 ns period, the specification's limit at ASAP7
PORT_SKEW_LIMIT_PS       ?= 50
PORT_CLOCKS_STRICT       ?= 1

port-clocks-tile:
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-port-clocks

port-clocks-top:
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-port-clocks

# Worst slacks between the top's two clocks, which bound their skew at the
# pins (doc/integration.rst, clocks)
clock-relation:
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-clock-relation

ifdef LEVEL
PORT_CLOCK_NAMES ?= $(PORT_CLOCK_NAMES_$(LEVEL))
PORT_CLOCKS_DB   ?= $(RESULTS)/7_eco.odb
PORT_CLOCKS_SPEF ?= $(RESULTS)/7_eco.spef
PORT_CLOCKS_SDC  ?= $(SDC_FILE)
PORT_CLOCKS_DIR  ?= $(BUILD)/port_clocks

stage-clock-relation:
	@mkdir -p $(BUILD)/clock_relation
	@for corner in SS FF; do \
	    INPUT_DB=$(RESULTS)/7_eco.odb CLOCK_RELATION_SPEF=$(RESULTS)/7_eco.spef SDC_FILE=$(SDC_FILE) \
	        CLOCK_RELATION_DIR=$(BUILD)/clock_relation CORNER=$$corner \
	        $(LAYOUT) flow/clock_relation.tcl > $(BUILD)/clock_relation/$$corner.log 2>&1 || \
	        { tail -5 $(BUILD)/clock_relation/$$corner.log; exit 1; }; \
	    cat $(BUILD)/clock_relation/summary_$$corner.txt; \
	done

stage-port-clocks:
	@mkdir -p $(PORT_CLOCKS_DIR) && rm -f $(PORT_CLOCKS_DIR)/summary.txt
	@failed=0; \
	for corner in SS FF; do \
	    log=$(PORT_CLOCKS_DIR)/$(DESIGN_NAME)_$$corner.log; \
	    INPUT_DB=$(PORT_CLOCKS_DB) PORT_CLOCKS_SPEF="$(PORT_CLOCKS_SPEF)" SDC_FILE=$(PORT_CLOCKS_SDC) \
	        PORT_CLOCK_NAMES="$(PORT_CLOCK_NAMES)" PORT_SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS) \
	        PORT_CLOCKS_STRICT=$(PORT_CLOCKS_STRICT) PORT_CLOCKS_DIR=$(PORT_CLOCKS_DIR) CORNER=$$corner \
	        $(LAYOUT) flow/port_clocks.tcl > $$log 2>&1 && continue; \
	    failed=1; \
	    grep -q "^$(DESIGN_NAME) *$$corner " $(PORT_CLOCKS_DIR)/summary.txt 2>/dev/null || \
	        echo "$(DESIGN_NAME) $$corner ERROR  $$(grep -m1 -E '^Error|ERROR' $$log) (see $$log)" \
	        >> $(PORT_CLOCKS_DIR)/summary.txt; \
	done; \
	cat $(PORT_CLOCKS_DIR)/summary.txt; \
	exit $$failed
endif
