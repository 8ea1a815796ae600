# ==============================================================================
# tfp_top.shift.sdc
# Processor top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks run at the shift rate straight from their pins.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Scan enable and test mode are high for the whole shift: every flop loads its
# scan input, clock gates are open and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Ports and margins
# ------------------------------------------------------------------------------

source constraints/tfp_top.interface.sdc

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With the synchronizers bypassed the reset pins drive the reset logic of both
# domains directly and asynchronously, as well as the first synchronizer
# stages. Bound those paths to half the shift period and drop hold, which has
# no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] 5000
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
