# ==============================================================================
# tfp_tile.shift.sdc
# Fit tile constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Scan enable is high for the whole shift, so every flop loads its scan input
# and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports and margins
# ------------------------------------------------------------------------------

source constraints/tfp_tile.interface.sdc
