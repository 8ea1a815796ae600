# ==============================================================================
# cts.tcl
# Clock tree, port budgets on the tree, repair
# ==============================================================================

source flow/read_corners.tcl
source flow/stage_procs.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, while the trunk runs on M5 at
# 19, so the stock value builds a deeper tree than the wires need.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Placement buffers no port under case analysis, which leaves scan_en driving
# flops straight from its pin. One buffer at the port takes the whole tree.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads [$scan_net getITerms]
if {[llength $scan_loads] != 1 ||
    ![string match BUF* [[[[lindex $scan_loads 0] getInst] getMaster] getName]]} {
    insert_buffer -net scan_en -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name scan_en_port_buffer -net_name scan_en_buffered
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every clock cell is RVT, as the Vt plan asks. CTS_OPTIONS bounds the skew,
# which also holds the port registers near the mean arrival that the top is
# budgeted against.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_OPTIONS)
report_cts -out_file $::env(REPORTS)/cts.rpt

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_hold_rvt $::env(HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_summary cts

write_db      $::env(RESULTS)/5_cts.odb
write_def     $::env(RESULTS)/5_cts.def
write_verilog $::env(RESULTS)/5_cts.v
