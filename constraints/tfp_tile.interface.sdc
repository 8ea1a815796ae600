# ==============================================================================
# tfp_tile.interface.sdc
# Fit tile drivers, loads, margins and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port budgets, time used outside the tile
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# issue, doublet and configuration buses from the spine's middle registers
set_input_delay {*}$outside -max 600 [get_ports {iss_* dbl_* cfg_*}]
set_input_delay {*}$outside -min 0   [get_ports {iss_* dbl_* cfg_*}]

# group hold from the linker's register, fanned out to every stage gate inside
set_input_delay {*}$outside -max 400 [get_ports hold]
set_input_delay {*}$outside -min 0   [get_ports hold]

# synchronized reset from the top's reset tree
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# results to the link lane beside the tile
set_output_delay {*}$outside -max 500 [get_ports res_*]
set_output_delay {*}$outside -min 0   [get_ports res_*]
