# ==============================================================================
# tfp_top.func.sdc
# Processor top constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# axi_clk is clk divided by two outside the block and edge-aligned with every
# second clk edge at the pins, so both are timed against each other.
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

# Scan enable and test mode are low in functional operation: flops load their
# functional inputs and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Ports and margins
# ------------------------------------------------------------------------------

source constraints/tfp_top.interface.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains carry data only while scan_en is high, and the shift mode times
# them at its own period. The scan input checks of the flops and of the tiles'
# timing views hold whatever scan_en is, and scan_out is not read in
# functional operation, so setup is dropped here. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_pins   [get_ports {rst_n axi_rst_n}]
set first_stages [get_pins {u_*_reset.u_sync.stage1*/D}]

# The resets are asserted asynchronously at their pins and are used here only
# by the first stage of their synchronizers, since test_mode low cuts the
# bypass. Bound that wire to one clk period and drop hold, which has no
# meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from $reset_pins -to $first_stages 1000
set_false_path -hold -from $reset_pins -to $first_stages
