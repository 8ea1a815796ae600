# ==============================================================================
# checks.mk
# Scan shift, four-state checks and IR maps
# ==============================================================================

include tools/checks.mk

CHECKS_DIR := build/checks

.PHONY: scan-sim-tile scan-sim-top xcheck cell-breakdown clock-targets power-breakdown mutant-proof-chi2 ir-map

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Expected chain lengths come from the stitch lines in each level's logs. The
# tile's chains stand as stitched at placement. The top's are stitched again
# after its clock tree, with lock-up latches, so the routed netlist after the
# ECO stage is simulated, every tile instance with the placed tile netlist.
scan-sim-tile:
	$(SCAN_SHIFT) --level tfp_tile --netlist build/tfp_tile/results/4_place.v \
	    --stitch-log build/tfp_tile/logs/4_place.log --work $(CHECKS_DIR)/scan_tfp_tile

scan-sim-top:
	$(SCAN_SHIFT) --level tfp_top --netlist build/tfp_top/results/7_eco.v \
	    --stitch-log build/tfp_top/logs/5_cts.log \
	    --tile-netlist build/tfp_tile/results/4_place.v \
	    --tile-stitch-log build/tfp_tile/logs/4_place.log --work $(CHECKS_DIR)/scan_tfp_top

# ------------------------------------------------------------------------------
# Unknown control outputs after the minimum resets
# ------------------------------------------------------------------------------

xcheck:
	$(XCHECK) --design design.json --work $(CHECKS_DIR)/xcheck

# ------------------------------------------------------------------------------
# Clock structure targets of the top after its ECO stage
# ------------------------------------------------------------------------------

# Hold buffers, scan links with hold buffers, hold buffers on the paths
# between the two clocks and the taps' spread at SS and FF (project plan,
# clock tree). The mean arrival and the port register skew are sign-off
# goals.
clock-targets: cell-breakdown
	set -o pipefail; python3 scripts/check_clock_targets.py --breakdown $(CHECKS_DIR)/cell_breakdown_tfp_top.txt \
	    --links build/tfp_top/reports/eco_scan_links.txt --trunk build/tfp_top/reports/eco_trunk.txt \
	    --pending signoff/pending --hold-buffers 9700 --scan-links 3300 --crossing-buffers 500 \
	    --tap-spread-ps 15 | tee $(CHECKS_DIR)/clock_targets_tfp_top.txt

# ------------------------------------------------------------------------------
# Power of the top's own cells by kind, from a sign-off run's power check
# ------------------------------------------------------------------------------

power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PINNED) python3 scripts/power_breakdown.py --signoff $(SIGNOFF_DIR) \
	    $(BREAKDOWN_LEFS) | tee $(CHECKS_DIR)/power_breakdown_$(notdir $(SIGNOFF_DIR)).txt

# ------------------------------------------------------------------------------
# Load and static drop of the top in squares, from a sign-off run's output
# ------------------------------------------------------------------------------

# The layout is the run's own copy of its DEF, since the build's may have
# moved on. An older run needs the configuration of its commit for the bumps.
SIGNOFF_DIR   ?= build/signoff/tfp_top
LABEL         ?= top
IR_MAP_DEF    ?= $(SIGNOFF_DIR)/layout/final.def
IR_MAP_CONFIG ?= signoff/tfp_top.toml
IR_MAP_DIR    ?= build/tfp_top/ir_map

ir-map:
	$(PINNED) python3 scripts/ir_map.py --signoff $(SIGNOFF_DIR) --def $(IR_MAP_DEF) \
	    --config $(IR_MAP_CONFIG) --out $(IR_MAP_DIR) --label $(LABEL)

# ------------------------------------------------------------------------------
# Survivor of the mutant check, proved equivalent
# ------------------------------------------------------------------------------

# Bit 7 of the rounded chi-square forced high in the saturation compare. The
# placed tile netlist is proved equal to the RTL and to the mutated copy.
mutant-proof-chi2:
	$(MUTANT_PROOF) --design designs/tfp_tile.json --top tfp_tile \
	    --netlist build/tfp_tile/results/4_place.v --stages build/tfp_tile/stages \
	    --file rtl/tfp_chi2_cut.sv --old "(rounded > 23'd65535)" \
	    --new "((rounded | 23'h000080) > 23'd65535)" \
	    --work $(CHECKS_DIR)/mutant_chi2 --clocks clk --hold scan_en=0 --remove scan_out

# ------------------------------------------------------------------------------
# Cells by unit and by kind, stage by stage
# ------------------------------------------------------------------------------

# Tracing the hold buffers reads the nets of every DEF, about a minute and
# 200 MB for each routed top.
BREAKDOWN_LEFS := --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --lef build/tfp_tile/views/tfp_tile.lef
BREAKDOWN_STAGES = $(foreach stage,4_place 5_cts 6_route 7_eco,--def build/$(1)/results/$(stage).def) \
    --label placed --label "clock tree" --label routed --label ECO

cell-breakdown:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PINNED) python3 scripts/cell_breakdown.py --netlist build/tfp_top/synth.v \
	    $(call BREAKDOWN_STAGES,tfp_top) --hold $(BREAKDOWN_LEFS) | tee $(CHECKS_DIR)/cell_breakdown_tfp_top.txt
	set -o pipefail; $(PINNED) python3 scripts/cell_breakdown.py --netlist build/tfp_tile/synth.v \
	    $(call BREAKDOWN_STAGES,tfp_tile) --hold | tee $(CHECKS_DIR)/cell_breakdown_tfp_tile.txt
