# ==============================================================================
# tfp_tile.func.sdc
# Fit tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# Scan enable is low in functional operation, so scan muxes and clock gate test
# enables stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports and margins
# ------------------------------------------------------------------------------

source constraints/tfp_tile.interface.sdc
