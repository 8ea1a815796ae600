# ==============================================================================
# Makefile
# Bujum-TFP build: synthesis through routing, GDS and views
# ==============================================================================

include tools/tools.mk

SHELL := /bin/bash
STAGE := scripts/run_stage.sh

.PHONY: all synth-tile floorplan-tile scan-tile pdn-tile place-tile cts-tile route-tile \
        eco-tile gds-tile views-tile \
        synth-top floorplan-top scan-top pdn-top place-top cts-top route-top eco-top gds-top \
        early early-tile early-top ci ci-flow signoff vt-shares equivalence-tile vt-trial-tile \
        vt-eco-tile vt-eco-gds-tile vt-eco-views-tile vt-eco-top vt-eco-gds-top vt-eco-views-top \
        handoff vt-report vt-shares-eco check-floorplan pictures floorplan-picture clock-picture

all: place-tile place-top

# ------------------------------------------------------------------------------
# Levels: each public target runs the level's own stage in a sub-make that
# reads that level's settings
# ------------------------------------------------------------------------------

synth-tile floorplan-tile scan-tile pdn-tile place-tile cts-tile route-tile eco-tile gds-tile \
views-tile early-tile vt-trial-tile vt-eco-tile vt-eco-gds-tile vt-eco-views-tile:
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-$(subst -tile,,$@)

# The top reads the views of the routed tile.
synth-top floorplan-top scan-top pdn-top place-top cts-top route-top eco-top gds-top \
early-top: views-tile
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-$(subst -top,,$@)

# The top's Vt recovery starts from the closed top and reads the views of
# the recovered tile.
vt-eco-top vt-eco-gds-top vt-eco-views-top: views-tile vt-eco-views-tile
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-$(subst -top,,$@)

early: early-tile early-top

# The flow through placement of the tile, held to its checks.
ci-flow:
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-place STRICT=1

# The last netlist of that flow against the RTL.
equivalence-tile:
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-equivalence

# ------------------------------------------------------------------------------
# Continuous integration: every step in turn, stopping at the first failure
# ------------------------------------------------------------------------------

CI      := build/ci
CI_STEP := scripts/ci_step.sh $(CI)
CHECK   := $(PINNED) $(SIGNOFF) run -j $(THREADS)
# Simulation checks in CI take eight cores: their results do not depend on it.
CHECK_SIM := taskset -c 0-7 $(SIGNOFF) run -j 8

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@date +%s > $(CI)/start
	@$(CI_STEP) model            python3 -m pytest -q tests/test_model.py tests/test_check_handoff.py
	@$(CI_STEP) tile-bench       $(CHECK_SIM) signoff/tfp_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/tile
	@$(CI_STEP) top-bench        $(CHECK_SIM) signoff/tfp_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/top
	@$(CI_STEP) tile-flow        $(MAKE) --no-print-directory ci-flow
	@$(CI_STEP) tile-equivalence $(MAKE) --no-print-directory equivalence-tile
	@$(CI_STEP) tile-early       $(CHECK) signoff/tfp_tile.toml --early build/tfp_tile/results/4_place.def \
	    --out $(CI)/tile_early
	@$(CI_STEP) top-synth        $(MAKE) --no-print-directory synth-top
	@$(CI_STEP) top-early        $(CHECK) signoff/tfp_top.toml --early build/tfp_top/synth.v --out $(CI)/top_early
	@$(CI_STEP) tile-floorplan   $(MAKE) --no-print-directory LEVEL=tfp_tile stage-check
	@echo "---- summary"
	@cat $(CI)/summary.txt
	@echo "ci: passed in $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"
	@echo "ci: $$(grep -c "^PASS" $(CI)/summary.txt) passed, 0 failed"

# ------------------------------------------------------------------------------
# Sign-off: both levels rebuilt to GDS and recovered by the Vt ECO, the
# sign-off command on each of the four, then the own checks. Every step
# runs; the target fails if any step failed.
# ------------------------------------------------------------------------------

# Layouts run one after another on cores 0 to 7. The sign-off runs follow
# one another too, one whole run at a time: the tile's two beside the
# layouts on cores 8 to 14, then the top's two on cores 0 to 13. The own
# checks take core 14 beside the top's runs. Figures are recorded.
SIGNOFF_RUN      := build/signoff_run
SIGNOFF_STEP     := KEEP_GOING=1 scripts/ci_step.sh $(SIGNOFF_RUN)
LAYOUT_CORES     := THREADS=8 CPUS=0-7
TILE_SIGNOFF     := taskset -c 8-14 $(SIGNOFF) run -j 6 --record
TOP_SIGNOFF      := taskset -c 0-13 $(SIGNOFF) run -j 8 --record
OWN_CHECK_CORES  := THREADS=1 CPUS=14

.PHONY: signoff-verdicts signoff-steps signoff-tile-layout signoff-top-layout signoff-tile-eco-layout signoff-top-eco-layout \
        signoff-tile signoff-tile-eco signoff-top signoff-top-eco signoff-own-checks signoff-eco-checks \
        signoff-power

signoff:
	@rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN)
	@date +%s > $(SIGNOFF_RUN)/start
	@$(MAKE) --no-print-directory -j 4 signoff-steps
	@echo "---- summary"
	@cat $(SIGNOFF_RUN)/summary.txt
	@echo "signoff: wall time $$(( $$(date +%s) - $$(cat $(SIGNOFF_RUN)/start) )) s"
	@$(MAKE) --no-print-directory signoff-verdicts

# A sign-off run that ends OPEN exits 0, so its step reads PASS in the
# summary: each level's verdict line is printed, and all four must be PASS.
SIGNOFF_LOGS := $(foreach level,tile tile-eco top top-eco,$(SIGNOFF_RUN)/logs/$(level)-signoff.log)

signoff-verdicts:
	@grep -h "^SIGNOFF" $(SIGNOFF_LOGS) || true
	@! grep -q "^FAIL" $(SIGNOFF_RUN)/summary.txt
	@for log in $(SIGNOFF_LOGS); do \
	    grep -q "^SIGNOFF PASS" $$log 2>/dev/null || { echo "signoff: no SIGNOFF PASS in $$log"; exit 1; }; \
	done

signoff-steps: signoff-tile signoff-tile-eco signoff-top signoff-top-eco signoff-own-checks signoff-eco-checks \
               signoff-power

signoff-tile-layout:
	@$(SIGNOFF_STEP) tile-layout      $(MAKE) --no-print-directory views-tile $(LAYOUT_CORES)

signoff-top-layout: signoff-tile-layout
	@$(SIGNOFF_STEP) top-layout       $(MAKE) --no-print-directory gds-top $(LAYOUT_CORES)

signoff-tile-eco-layout: signoff-top-layout
	@$(SIGNOFF_STEP) tile-eco-layout  $(MAKE) --no-print-directory vt-eco-views-tile $(LAYOUT_CORES)

signoff-top-eco-layout: signoff-tile-eco-layout
	@$(SIGNOFF_STEP) top-eco-layout   $(MAKE) --no-print-directory vt-eco-views-top $(LAYOUT_CORES)

signoff-tile: signoff-tile-layout
	@$(SIGNOFF_STEP) tile-signoff     $(TILE_SIGNOFF) signoff/tfp_tile.toml --out build/signoff/tfp_tile

signoff-tile-eco: signoff-tile-eco-layout signoff-tile
	@$(SIGNOFF_STEP) tile-eco-signoff $(TILE_SIGNOFF) signoff/tfp_tile_eco.toml --out build/signoff/tfp_tile_eco

# Each top's sign-off reads its tile's report.
signoff-top: signoff-top-eco-layout signoff-tile-eco
	@$(SIGNOFF_STEP) top-signoff      $(TOP_SIGNOFF) signoff/tfp_top.toml --out build/signoff/tfp_top

signoff-top-eco: signoff-top
	@$(SIGNOFF_STEP) top-eco-signoff  $(TOP_SIGNOFF) signoff/tfp_top_eco.toml --out build/signoff/tfp_top_eco

signoff-own-checks: signoff-top-layout signoff-tile
	@$(SIGNOFF_STEP) floorplan        $(MAKE) --no-print-directory check-floorplan $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) scan-tile        $(MAKE) --no-print-directory scan-sim-tile $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) scan-top         $(MAKE) --no-print-directory scan-sim-top $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) xcheck           $(MAKE) --no-print-directory xcheck $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) port-clocks      $(MAKE) --no-print-directory port-clocks-tile port-clocks-top $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) flat-timing      $(MAKE) --no-print-directory flat-timing $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) clock-relation   $(MAKE) --no-print-directory clock-relation $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) vt-shares        $(MAKE) --no-print-directory vt-shares
	@$(SIGNOFF_STEP) clock-targets    $(MAKE) --no-print-directory clock-targets $(OWN_CHECK_CORES)

# After the recovery: flat timing, the mix, the leakage report and the
# hand-off views. The recovery keeps places and wires, so the floorplan,
# scan and port clock checks of the closed levels stand for it. The
# hand-off's stages follow the layouts' stamps, so they take the layouts'
# threads and cores.
signoff-eco-checks: signoff-top-eco-layout signoff-own-checks
	@$(SIGNOFF_STEP) flat-timing-eco  $(MAKE) --no-print-directory flat-timing-eco $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) vt-shares-eco    $(MAKE) --no-print-directory vt-shares-eco
	@$(SIGNOFF_STEP) vt-report        $(MAKE) --no-print-directory vt-report
	@$(SIGNOFF_STEP) handoff          $(MAKE) --no-print-directory handoff $(LAYOUT_CORES)

# The top's power by kind, from each top's sign-off run
signoff-power: signoff-top-eco
	@$(SIGNOFF_STEP) power-top        $(MAKE) --no-print-directory power-breakdown SIGNOFF_DIR=build/signoff/tfp_top $(OWN_CHECK_CORES)
	@$(SIGNOFF_STEP) power-top-eco    $(MAKE) --no-print-directory power-breakdown SIGNOFF_DIR=build/signoff/tfp_top_eco $(OWN_CHECK_CORES)

# ------------------------------------------------------------------------------
# Release: each level's release bars, where nothing may be open, one whole
# run at a time on the layouts that make signoff built. The sign-off
# compares their figures with the record that make signoff wrote
# (runs/signoff.csv), so a release run records nothing itself. Each level's
# release report takes the place of its sign-off report in build/signoff,
# so the recovered top's levels check reads the recovered tile's release
# verdict, and the release needs no earlier report in the build folder.
# ------------------------------------------------------------------------------

RELEASE_RUN  := build/release_run
RELEASE_STEP := KEEP_GOING=1 scripts/ci_step.sh $(RELEASE_RUN)
RELEASE      := taskset -c 0-13 $(SIGNOFF) run -j 8 --release

.PHONY: release
release:
	@rm -rf $(RELEASE_RUN)
	@mkdir -p $(RELEASE_RUN)
	@date +%s > $(RELEASE_RUN)/start
	@for level in tfp_tile tfp_tile_eco tfp_top tfp_top_eco; do \
	    $(RELEASE_STEP) $$level-release $(RELEASE) signoff/$$level.toml --out build/signoff/$$level; \
	done
	@echo "---- summary"
	@cat $(RELEASE_RUN)/summary.txt
	@echo "release: wall time $$(( $$(date +%s) - $$(cat $(RELEASE_RUN)/start) )) s"
	@grep -h "^SIGNOFF" $(RELEASE_RUN)/logs/*-release.log || true
	@for level in tfp_tile tfp_tile_eco tfp_top tfp_top_eco; do \
	    grep -q "^SIGNOFF PASS" $(RELEASE_RUN)/logs/$$level-release.log 2>/dev/null || \
	        { echo "release: no SIGNOFF PASS for $$level"; exit 1; }; \
	done

# Hand-off views of both recovered levels, in build/handoff
handoff: vt-eco-views-tile vt-eco-views-top
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-handoff
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-handoff

# Vt shares and leakage at TT of each partition, before and after the Vt
# recovery, from the four routed DEFs, which it does not build
VT_REPORT := build/vt_leakage.txt

vt-report:
	@set -o pipefail; python3 scripts/vt_leakage.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    --sram-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib --sram fakeram_256x128 \
	    --tile tfp_tile --tile-closed build/tfp_tile/results/7_eco.def \
	    --tile-recovered build/tfp_tile_eco/results/8_vt_eco.def \
	    --top-closed build/tfp_top/results/7_eco.def \
	    --top-recovered build/tfp_top_eco/results/8_vt_eco.def | tee $(VT_REPORT)

# Vt shares of each level's routed logic cells
vt-shares:
	set -o pipefail; python3 scripts/vt_shares.py build/tfp_tile/results/7_eco.def | tee build/tfp_tile/reports/eco_vt.txt
	set -o pipefail; python3 scripts/vt_shares.py build/tfp_top/results/7_eco.def | tee build/tfp_top/reports/eco_vt.txt

# The same after the recovery, held to the mix that it must meet
vt-shares-eco:
	set -o pipefail; python3 scripts/vt_shares.py --check build/tfp_tile_eco/results/8_vt_eco.def | \
	    tee build/tfp_tile_eco/reports/vt_shares.txt
	set -o pipefail; python3 scripts/vt_shares.py --check build/tfp_top_eco/results/8_vt_eco.def | \
	    tee build/tfp_top_eco/reports/vt_shares.txt

check-floorplan:
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-check
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-check

pictures:
	@$(MAKE) --no-print-directory LEVEL=tfp_tile stage-picture
	@$(MAKE) --no-print-directory LEVEL=tfp_top stage-picture

# The top's floorplan from its placed database, without supply grid or wires,
# drawn by a Python that has the klayout module
PYTHON_EXE ?= python3
CELL_LEFS := $(foreach flavour,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

floorplan-picture:
	$(PINNED) $(PYTHON_EXE) scripts/floorplan_picture.py --def build/tfp_top/results/4_place.def $(CELL_LEFS) \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef build/tfp_tile/views/tfp_tile.lef \
	    --block tfp_tile --sram fakeram_256x128 --image doc/images/tfp_top_floorplan.png --width 360

# The top's clock structure over its floorplan: trunk, branches, taps, the
# regions' lines and the scan lock-up latches
clock-picture:
	$(PINNED) $(PYTHON_EXE) scripts/clock_picture.py --def build/tfp_top/results/7_eco.def $(CELL_LEFS) \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef build/tfp_tile/views/tfp_tile.lef \
	    --block tfp_tile --sram fakeram_256x128 --image doc/images/tfp_top_clock.png --width 360

ifdef LEVEL
include flow/$(LEVEL).mk
export

BUILD   := build/$(LEVEL)
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STRICT  ?= 0

RTL_FILES   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
MACRO_FILES := $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)
SETTINGS    := Makefile tools/tools.mk flow/read_design.tcl

# the values of a stage's own settings, hashed with its inputs
values = $(foreach name,$(1),$(name)=$($(name));)

SYNTH_VALUES     := $(call values,DESIGN_NAME SDC_FILE SYNTH_EFFORT SYNTH_RESERVE_PS SYNTH_BLACKBOX)
FLOORPLAN_VALUES := $(call values,FLOORPLAN_STYLE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO \
                      PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PIN_MIN_DISTANCE PIN_GROUPS TILE_MASTER TILE_ROWS \
                      SPINE_WIDTH CHANNEL_WIDTH WEST_MARGIN EAST_MARGIN SRAM_MASTER SRAM_Y \
                      SRAM_CHANNEL SRAM_PAIR_GAP SRAM_CENTER_GAP SOUTH_BAND NORTH_BAND BAND_GAP \
                      MARGIN_FENCES FENCE_REACH MOUTH_CLEAR)
PDN_VALUES       := $(call values,PDN_STYLE PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M7_STRIPS \
                      PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_PITCH PDN_M9_OFFSET TILE_MASTER SRAM_MASTER)
PLACE_VALUES     := $(call values,SDC_FILE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
                      PLACE_DENSITY PLACE_PADDED PLACE_PADDING CELL_PAD PLACE_REPAIR_TIMING SETUP_MARGIN SCAN_CHAINS SCAN_BAND \
                      SCAN_SYNC_STAGES)
CTS_VALUES       := $(call values,SDC_FILE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
                      CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SPAN \
                      CTS_REGISTER_TREE_PINS CTS_MACRO_BUFFER CTS_MACRO_LEAD_PS CTS_BALANCE_CLOCKS CTS_DELAY_BUFFER \
                      CTS_CLOCK_OFFSET_PS CTS_GATE_REACH CTS_GATE_SPLIT_REACH CTS_TRUNK_ROOT_Y CTS_TRUNK_TAPS \
                      CTS_TRUNK_PITCH CTS_TRUNK_BUFFER CTS_TRUNK_LAYER CTS_OTHER_CLOCKS SCAN_CHAINS SCAN_SYNC_STAGES \
                      SCAN_LINK_MARGIN CTS_MARGIN_FEED CTS_SPINE_REACH PORT_BUFFER SETUP_MARGIN HOLD_MARGIN \
                      REPAIR_KEEP_DONT_USE PORT_BUDGETS_ON_WIRES)
ROUTE_VALUES     := $(call values,SDC_FILE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
                      ROUTE_ADJUSTMENT FILL_CELLS SETUP_MARGIN HOLD_MARGIN SCAN_CHAINS SCAN_LINK_MARGIN \
                      REPAIR_KEEP_DONT_USE PORT_BUDGETS_ON_WIRES)
ECO_VALUES       := $(call values,SDC_FILE MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER \
                      FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_LIFT_CASE SCAN_CHAINS SCAN_LINK_MARGIN \
                      REPAIR_KEEP_DONT_USE PORT_BUDGETS_ON_WIRES)
REPAIR_SCRIPTS   := flow/read_corners.tcl flow/stage_procs.tcl
CTS_SCRIPTS      := flow/clock_trunk.tcl flow/clock_gate_split.tcl flow/scan_order.tcl

.PHONY: stage-synth stage-floorplan stage-scan stage-pdn stage-place stage-cts stage-route \
        stage-eco stage-gds stage-views \
        stage-early stage-equivalence stage-vt-trial stage-check stage-picture \
        stage-vt-spef stage-vt-eco stage-vt-eco-spef stage-vt-eco-gds stage-vt-eco-views stage-handoff

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

stage-synth:
	@$(STAGE) $(BUILD)/synth.stamp $(BUILD)/synth.v $(LOGS)/synth.log \
	    "$(RTL_FILES) $(SDC_FILES) /opt/signoff/sdc.tcl tools/synth.tcl $(MACRO_FILES) $(SETTINGS)" "$(SYNTH_VALUES)" \
	    SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES=\"$(RTL_FILES)\" SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_NETLIST=$(BUILD)/synth.v SYNTH_REPORTS=$(REPORTS)/synth SYNTH_STAGES=$(BUILD)/stages \
	    SYNTH_MACRO_LIBS=\"$(MACRO_LIBS_SS)\" SYNTH_MACRO_LEFS=\"$(MACRO_LEFS)\" \
	    SYNTH_BLACKBOX=\"$(SYNTH_BLACKBOX)\" THREADS=$(THREADS) \
	    $(SYNTHESIZE)
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

# ------------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ------------------------------------------------------------------------------

stage-floorplan: stage-synth
	@$(STAGE) $(BUILD)/floorplan.stamp $(RESULTS)/1_floorplan.odb $(LOGS)/1_floorplan.log \
	    "$(BUILD)/synth.v flow/floorplan.tcl $(SDC_FILES) $(MACRO_FILES) $(SETTINGS)" "$(FLOORPLAN_VALUES)" \
	    NETLIST=$(BUILD)/synth.v RESULTS=$(RESULTS) $(LAYOUT) flow/floorplan.tcl
	@grep -h "^floorplan:" $(LOGS)/1_floorplan.log

stage-scan: stage-floorplan
	@$(STAGE) $(BUILD)/scan.stamp $(RESULTS)/2_scan.odb $(LOGS)/2_scan.log \
	    "$(RESULTS)/1_floorplan.odb flow/scan_swap.tcl $(SETTINGS)" "" \
	    INPUT_DB=$(RESULTS)/1_floorplan.odb SDC_FILE= RESULTS=$(RESULTS) $(LAYOUT) flow/scan_swap.tcl
	@grep -h "^scan_swap:" $(LOGS)/2_scan.log

stage-pdn: stage-scan
	@$(STAGE) $(BUILD)/pdn.stamp $(RESULTS)/3_pdn.odb $(LOGS)/3_pdn.log \
	    "$(RESULTS)/2_scan.odb flow/pdn.tcl flow/top_grid.tcl $(SETTINGS)" "$(PDN_VALUES)" \
	    INPUT_DB=$(RESULTS)/2_scan.odb SDC_FILE= RESULTS=$(RESULTS) $(LAYOUT) flow/pdn.tcl

stage-place: stage-pdn
	@$(STAGE) $(BUILD)/place.stamp $(RESULTS)/4_place.odb $(LOGS)/4_place.log \
	    "$(RESULTS)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(SETTINGS)" "$(PLACE_VALUES)" \
	    INPUT_DB=$(RESULTS)/3_pdn.odb RESULTS=$(RESULTS) $(LAYOUT) flow/place.tcl
	@$(STAGE) $(BUILD)/report.stamp $(REPORTS)/place_summary.txt $(LOGS)/4_report.log \
	    "$(RESULTS)/4_place.odb flow/report.tcl $(SDC_FILES) $(SETTINGS)" "" \
	    INPUT_DB=$(RESULTS)/4_place.odb STAGE=place REPORTS=$(REPORTS) CHECK_PLACEMENT=1 STRICT=0 \
	    $(LAYOUT) flow/report.tcl
	@cat $(REPORTS)/place_summary.txt
	@set -o pipefail; python3 scripts/vt_shares.py $(RESULTS)/4_place.def | tee $(REPORTS)/place_vt.txt
	@if [ "$(STRICT)" = 1 ]; then \
	    INPUT_DB=$(RESULTS)/4_place.odb STAGE=place REPORTS=$(REPORTS) CHECK_PLACEMENT=1 STRICT=1 \
	    $(LAYOUT) flow/report.tcl > $(LOGS)/4_checks.log 2>&1 || \
	    { grep -A20 "^FAILED" $(LOGS)/4_checks.log; echo "ci-flow: checks failed"; exit 1; }; \
	fi

# ------------------------------------------------------------------------------
# Clock tree, routing and ECO, repaired at the slow and fast corners together
# ------------------------------------------------------------------------------

stage-cts: stage-place
	@$(STAGE) $(BUILD)/cts.stamp $(RESULTS)/5_cts.odb $(LOGS)/5_cts.log \
	    "$(RESULTS)/4_place.odb flow/cts.tcl $(CTS_SCRIPTS) $(REPAIR_SCRIPTS) $(SDC_FILES) $(SETTINGS)" "$(CTS_VALUES)" \
	    INPUT_DB=$(RESULTS)/4_place.odb RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(LAYOUT) flow/cts.tcl
	@cat $(REPORTS)/cts_summary.txt
	@$(STAGE) $(BUILD)/cts_slew.stamp $(REPORTS)/cts_clock_slew_TT.txt $(LOGS)/5_clock_slew.log \
	    "$(RESULTS)/5_cts.odb flow/clock_slew.tcl $(SDC_FILES) $(SETTINGS)" "$(CTS_VALUES)" \
	    INPUT_DB=$(RESULTS)/5_cts.odb STAGE=cts CORNER=TT REPORTS=$(REPORTS) CLOCK_SLEW_SPEF= \
	    $(LAYOUT) flow/clock_slew.tcl
	@cat $(REPORTS)/cts_clock_slew_TT.txt | head -5

stage-route: stage-cts
	@$(STAGE) $(BUILD)/route.stamp $(RESULTS)/6_route.odb $(LOGS)/6_route.log \
	    "$(RESULTS)/5_cts.odb flow/route.tcl flow/scan_order.tcl $(REPAIR_SCRIPTS) $(SDC_FILES) $(SETTINGS)" "$(ROUTE_VALUES)" \
	    INPUT_DB=$(RESULTS)/5_cts.odb RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(LAYOUT) flow/route.tcl
	@cat $(REPORTS)/route_summary.txt

stage-eco: stage-route
	@$(STAGE) $(BUILD)/eco.stamp $(RESULTS)/7_eco.odb $(LOGS)/7_eco.log \
	    "$(RESULTS)/6_route.odb flow/eco.tcl flow/scan_order.tcl flow/clock_trunk.tcl $(REPAIR_SCRIPTS) $(SDC_FILES) $(SETTINGS)" "$(ECO_VALUES)" \
	    INPUT_DB=$(RESULTS)/6_route.odb RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(LAYOUT) flow/eco.tcl
	@grep -h "^eco:" $(LOGS)/7_eco.log
	@$(STAGE) $(BUILD)/eco_slew.stamp $(REPORTS)/eco_clock_slew_TT.txt $(LOGS)/7_clock_slew.log \
	    "$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.spef flow/clock_slew.tcl $(SDC_FILES) $(SETTINGS)" "$(CTS_VALUES)" \
	    INPUT_DB=$(RESULTS)/7_eco.odb STAGE=eco CORNER=TT REPORTS=$(REPORTS) CLOCK_SLEW_SPEF=$(RESULTS)/7_eco.spef \
	    $(LAYOUT) flow/clock_slew.tcl
	@cat $(REPORTS)/eco_clock_slew_TT.txt | head -5

stage-gds: stage-eco
	@$(STAGE) $(BUILD)/gds.stamp $(BUILD)/final.gds $(LOGS)/8_gds.log \
	    "$(RESULTS)/7_eco.def flow/stream_gds.py $(MACRO_LEFS) $(GDS_MACROS) $(SETTINGS)" "" \
	    $(STREAM) -rd def_file=$(RESULTS)/7_eco.def -rd gds_file=$(BUILD)/final.gds \
	    -rd top_name=$(DESIGN_NAME) -rd macro_lefs=\"$(MACRO_LEFS)\" -rd macro_gds=\"$(GDS_MACROS)\" \
	    -rd allow_empty=\"$(GDS_ALLOW_EMPTY)\" -r flow/stream_gds.py
	@grep -h "^stream_gds:" $(LOGS)/8_gds.log

# ------------------------------------------------------------------------------
# Trial swap to RVT on the placed database, kept apart from the flow
# ------------------------------------------------------------------------------

stage-vt-trial: stage-place
	@$(STAGE) $(BUILD)/vt_trial.stamp $(RESULTS)/5_vt_trial.def $(LOGS)/5_vt_trial.log \
	    "$(RESULTS)/4_place.odb flow/vt_trial.tcl $(SDC_FILES) $(SETTINGS)" "$(call values,VT_TRIAL_FLOORS)" \
	    INPUT_DB=$(RESULTS)/4_place.odb RESULTS=$(RESULTS) REPORTS=$(REPORTS) $(LAYOUT) flow/vt_trial.tcl
	@cat $(REPORTS)/vt_trial.txt
	@set -o pipefail; python3 scripts/vt_shares.py $(RESULTS)/5_vt_trial.def | tee $(REPORTS)/vt_trial_shares.txt

# ------------------------------------------------------------------------------
# Abstract, timing and netlist views of the routed tile, one corner a session
# ------------------------------------------------------------------------------

stage-views: stage-gds
	@for corner in SS TT FF; do \
	    $(STAGE) $(BUILD)/views_$$corner.stamp $(BUILD)/views/$(DESIGN_NAME)_$$corner.lib \
	        $(LOGS)/9_views_$$corner.log \
	        "$(RESULTS)/7_eco.odb flow/write_views.tcl flow/stage_procs.tcl $(SDC_FILES) $(SETTINGS)" "" \
	        INPUT_DB=$(RESULTS)/7_eco.odb CORNER=$$corner VIEWS=$(BUILD)/views \
	        $(LAYOUT) flow/write_views.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Vt recovery ECO on the closed database, in a build folder of its own
# ------------------------------------------------------------------------------

ECO_BUILD     := $(BUILD)_eco
ECO_RESULTS   := $(ECO_BUILD)/results
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_LOGS      := $(ECO_BUILD)/logs

# A level that holds blocks reads their recovered views in its own ECO.
ECO_MACRO_LEFS    ?= $(MACRO_LEFS)
ECO_MACRO_LIBS_SS ?= $(MACRO_LIBS_SS)
ECO_MACRO_LIBS_TT ?= $(MACRO_LIBS_TT)
ECO_MACRO_LIBS_FF ?= $(MACRO_LIBS_FF)
ECO_GDS_MACROS    ?= $(GDS_MACROS)
ECO_MACRO_FILES   := $(ECO_MACRO_LEFS) $(ECO_MACRO_LIBS_SS) $(ECO_MACRO_LIBS_TT) $(ECO_MACRO_LIBS_FF)
ECO_MACRO_ENV     := MACRO_LEFS=\"$(ECO_MACRO_LEFS)\" MACRO_LIBS_SS=\"$(ECO_MACRO_LIBS_SS)\" \
                     MACRO_LIBS_TT=\"$(ECO_MACRO_LIBS_TT)\" MACRO_LIBS_FF=\"$(ECO_MACRO_LIBS_FF)\"
VT_ECO_VALUES := $(call values,DESIGN_NAME ECO_MACRO_LEFS ECO_MACRO_LIBS_SS ECO_MACRO_LIBS_FF VT_SETUP_MARGIN VT_HOLD_MARGIN \
                   VT_BLOCK VT_BLOCK_SETUP_EXTRA)

# The closed database's wires by the open extractor, with each via's
# resistance: swaps move no wire (the recovery compares the wiring of both
# DEFs net by net), so they serve the whole recovery. The recovered level's
# views take the same extraction of the recovered DEF.
VT_SPEF  := $(ECO_RESULTS)/7_eco_rc.spef
ECO_SPEF := $(ECO_RESULTS)/8_vt_eco_rc.spef

stage-vt-spef: stage-eco
	@$(STAGE) $(ECO_BUILD)/vt_spef.stamp $(VT_SPEF) $(ECO_LOGS)/7_eco_rc.log \
	    "$(RESULTS)/7_eco.def flow/extract_rc.tcl flow/cut_resistance.tcl $(ECO_MACRO_LEFS) $(SETTINGS)" "" \
	    INPUT_DEF=$(RESULTS)/7_eco.def OUTPUT=$(VT_SPEF) MACRO_LEFS=\"$(ECO_MACRO_LEFS)\" \
	    $(EXTRACT) flow/extract_rc.tcl
	@grep -h "^extract_rc:" $(ECO_LOGS)/7_eco_rc.log

stage-vt-eco: stage-vt-spef
	@$(STAGE) $(ECO_BUILD)/vt_eco.stamp $(ECO_RESULTS)/8_vt_eco.odb $(ECO_LOGS)/8_vt_eco.log \
	    "$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def $(VT_SPEF) flow/vt_recover.tcl flow/stage_procs.tcl \
	    $(SDC_FILES) $(ECO_MACRO_FILES) $(SETTINGS)" "$(VT_ECO_VALUES)" \
	    INPUT_DB=$(RESULTS)/7_eco.odb START_DEF=$(RESULTS)/7_eco.def VT_SPEF=$(VT_SPEF) RESULTS=$(ECO_RESULTS) \
	    REPORTS=$(ECO_REPORTS) $(ECO_MACRO_ENV) $(LAYOUT) flow/vt_recover.tcl
	@cat $(ECO_REPORTS)/vt_eco.txt
	@set -o pipefail; python3 scripts/vt_shares.py --check $(ECO_RESULTS)/8_vt_eco.def | tee $(ECO_REPORTS)/vt_shares.txt

stage-vt-eco-gds: stage-vt-eco
	@$(STAGE) $(ECO_BUILD)/gds.stamp $(ECO_BUILD)/final.gds $(ECO_LOGS)/9_gds.log \
	    "$(ECO_RESULTS)/8_vt_eco.def flow/stream_gds.py $(ECO_MACRO_LEFS) $(ECO_GDS_MACROS) $(SETTINGS)" "" \
	    $(STREAM) -rd def_file=$(ECO_RESULTS)/8_vt_eco.def -rd gds_file=$(ECO_BUILD)/final.gds \
	    -rd top_name=$(DESIGN_NAME) -rd macro_lefs=\"$(ECO_MACRO_LEFS)\" -rd macro_gds=\"$(ECO_GDS_MACROS)\" \
	    -rd allow_empty=\"$(GDS_ALLOW_EMPTY)\" -r flow/stream_gds.py
	@grep -h "^stream_gds:" $(ECO_LOGS)/9_gds.log

stage-vt-eco-spef: stage-vt-eco
	@$(STAGE) $(ECO_BUILD)/eco_spef.stamp $(ECO_SPEF) $(ECO_LOGS)/8_vt_eco_rc.log \
	    "$(ECO_RESULTS)/8_vt_eco.def flow/extract_rc.tcl flow/cut_resistance.tcl $(ECO_MACRO_LEFS) $(SETTINGS)" "" \
	    INPUT_DEF=$(ECO_RESULTS)/8_vt_eco.def OUTPUT=$(ECO_SPEF) MACRO_LEFS=\"$(ECO_MACRO_LEFS)\" \
	    $(EXTRACT) flow/extract_rc.tcl
	@grep -h "^extract_rc:" $(ECO_LOGS)/8_vt_eco_rc.log

stage-vt-eco-views: stage-vt-eco-gds stage-vt-eco-spef
	@for corner in SS TT FF; do \
	    $(STAGE) $(ECO_BUILD)/views_$$corner.stamp $(ECO_BUILD)/views/$(DESIGN_NAME)_$$corner.lib \
	        $(ECO_LOGS)/10_views_$$corner.log \
	        "$(ECO_RESULTS)/8_vt_eco.odb $(ECO_SPEF) flow/write_views.tcl flow/stage_procs.tcl \
	        $(SDC_FILES) $(ECO_MACRO_FILES) $(SETTINGS)" "" \
	        INPUT_DB=$(ECO_RESULTS)/8_vt_eco.odb CORNER=$$corner VIEWS=$(ECO_BUILD)/views VIEWS_SPEF=$(ECO_SPEF) \
	        $(ECO_MACRO_ENV) $(LAYOUT) flow/write_views.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Hand-off views of the recovered level for chip integration
# ------------------------------------------------------------------------------

# Liberty and the abstract come from the recovered views, each Liberty
# written in a session with one corner. The kit has one extraction rule set,
# so each corner's SPEF is the one extraction, as in sign-off. Each mode's
# constraints are resolved on the routed database into a file that sources
# nothing.
HANDOFF := build/handoff/$(LEVEL)

stage-handoff: stage-vt-eco-views
	@for mode in func shift; do \
	    $(STAGE) $(ECO_BUILD)/sdc_$$mode.stamp $(HANDOFF)/$(DESIGN_NAME).$$mode.sdc \
	        $(ECO_LOGS)/11_sdc_$$mode.log \
	        "$(ECO_RESULTS)/8_vt_eco.odb flow/write_sdc.tcl flow/stage_procs.tcl $(SDC_FILES) \
	        $(ECO_MACRO_FILES) $(SETTINGS)" "" \
	        INPUT_DB=$(ECO_RESULTS)/8_vt_eco.odb MODE_SDC=constraints/$(DESIGN_NAME).$$mode.sdc \
	        WORK=$(ECO_BUILD) OUTPUT=$(HANDOFF)/$(DESIGN_NAME).$$mode.sdc \
	        $(ECO_MACRO_ENV) $(LAYOUT) flow/write_sdc.tcl || exit 1; \
	done
	@cp $(ECO_BUILD)/final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	@cp $(ECO_BUILD)/views/$(DESIGN_NAME).lef $(ECO_BUILD)/views/$(DESIGN_NAME).v $(HANDOFF)/
	@for corner in SS TT FF; do \
	    cp $(ECO_BUILD)/views/$(DESIGN_NAME)_$$corner.lib $(HANDOFF)/ && \
	    cp $(ECO_BUILD)/views/$(DESIGN_NAME).spef $(HANDOFF)/$(DESIGN_NAME)_$$corner.spef || exit 1; \
	done
	@python3 scripts/check_handoff.py $(HANDOFF) $(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

stage-early: stage-place
	$(PINNED) $(SIGNOFF) run signoff/$(LEVEL).toml --early $(RESULTS)/4_place.def

# Scan outputs are left out of the proof and scan_en is held low, since the
# chains exist only in the layout.
EQUIVALENCE_NETLIST ?= $(RESULTS)/4_place.v

stage-equivalence: stage-place
	$(EQUIVALENCE) --top $(DESIGN_NAME) --netlist $(EQUIVALENCE_NETLIST) --stages $(BUILD)/stages \
	    --work $(BUILD)/equivalence --clocks "$(EQUIVALENCE_CLOCKS)" --hold "$(EQUIVALENCE_HOLD)" \
	    --remove "$(EQUIVALENCE_REMOVED)" --libs "$(MACRO_LIBS_SS)" $(RTL_FILES)

stage-check:
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(RESULTS)/$(or $(CHECK_STAGE),4_place).def \
	    --settings flow/$(LEVEL).mk

stage-picture:
	@mkdir -p doc/images
	DEF=$(RESULTS)/4_place.def IMAGE=doc/images/$(LEVEL)_placed.png $(PICTURE) flow/picture.tcl \
	    > $(LOGS)/picture.log 2>&1
	if [ -f $(RESULTS)/7_eco.def ]; then \
	    DEF=$(RESULTS)/7_eco.def IMAGE=doc/images/$(LEVEL)_routed.png IMAGE_WIDTH=$(or $(ROUTED_PICTURE_WIDTH),320) \
	        $(PICTURE) flow/picture.tcl \
	        > $(LOGS)/picture_routed.log 2>&1; \
	fi

endif
include flow/checks.mk
include flow/timing.mk
