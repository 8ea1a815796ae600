# ==============================================================================
# tfp_top.interface.sdc
# Processor top drivers, loads, margins and port budgets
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

# The SRAM has a single typical view for every corner, so it gets 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hit_inputs [get_ports {hit_valid hit_data* hit_sof hit_eof}]
set_input_delay  {*}$outside -max 400 $hit_inputs
set_input_delay  {*}$outside -min 0   $hit_inputs
set_output_delay {*}$outside -max 400 [get_ports hit_ready]
set_output_delay {*}$outside -min 0   [get_ports hit_ready]

set track_outputs [get_ports {trk_valid trk_data* trk_eof}]
set_input_delay  {*}$outside -max 450 [get_ports trk_ready]
set_input_delay  {*}$outside -min 0   [get_ports trk_ready]
set_output_delay {*}$outside -max 450 $track_outputs
set_output_delay {*}$outside -min 0   $track_outputs

set_input_delay  {*}$outside -max 550 [get_ports arc_in_*]
set_input_delay  {*}$outside -min 0   [get_ports arc_in_*]
set_output_delay {*}$outside -max 550 [get_ports arc_out_*]
set_output_delay {*}$outside -min 0   [get_ports arc_out_*]

# Scan chains 0 to 30 shift on clk and take the archive bus's budget. Chain
# 31 holds the configuration flops and shifts on axi_clk.
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_chain_inputs  "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$outside -max 550 [get_ports $core_chain_inputs]
set_input_delay  {*}$outside -min 0   [get_ports $core_chain_inputs]
set_output_delay {*}$outside -max 550 [get_ports $core_chain_outputs]
set_output_delay {*}$outside -min 0   [get_ports $core_chain_outputs]

# ------------------------------------------------------------------------------
# Configuration clock ports
# ------------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                            s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$outside -max 900 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

set_input_delay  {*}$outside -max 900 [get_ports {scan_in[31]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[31]}]
set_output_delay {*}$outside -max 900 [get_ports {scan_out[31]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[31]}]
