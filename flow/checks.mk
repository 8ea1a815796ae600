# ==============================================================================
# checks.mk
# Scan shift and four-state checks
# ==============================================================================

include tools/checks.mk

CHECKS_DIR := build/checks

.PHONY: scan-sim-tile scan-sim-top xcheck

# ------------------------------------------------------------------------------
# Scan shift on the placed netlists
# ------------------------------------------------------------------------------

# Expected chain lengths come from the stitch lines in each level's placement
# log. The top simulates every tile instance with the placed tile netlist.
scan-sim-tile:
	$(SCAN_SHIFT) --level tfp_tile --netlist build/tfp_tile/results/4_place.v \
	    --stitch-log build/tfp_tile/logs/4_place.log --work $(CHECKS_DIR)/scan_tfp_tile

scan-sim-top:
	$(SCAN_SHIFT) --level tfp_top --netlist build/tfp_top/results/4_place.v \
	    --stitch-log build/tfp_top/logs/4_place.log \
	    --tile-netlist build/tfp_tile/results/4_place.v \
	    --tile-stitch-log build/tfp_tile/logs/4_place.log --work $(CHECKS_DIR)/scan_tfp_top

# ------------------------------------------------------------------------------
# Unknown control outputs after the minimum resets
# ------------------------------------------------------------------------------

xcheck:
	$(XCHECK) --design design.json --work $(CHECKS_DIR)/xcheck
