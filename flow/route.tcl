# ==============================================================================
# route.tcl
# Global route, repair, detailed route and fill
# ==============================================================================

source flow/read_corners.tcl
source flow/stage_procs.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow stops the stage here, with the congestion report left for reading.
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
port_budgets_on_wires
write_summary groute

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_hold_rvt $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair.rpt
estimate_parasitics -global_routing
port_budgets_on_wires
write_summary grepair

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so nothing is found
# today, and the kit has no diode for a repair to use.
if {[check_antennas -report_file $::env(REPORTS)/antenna_groute.rpt] > 0} {
    repair_antennas
}

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    {*}$::env(ROUTE_OPTIONS)]
detailed_route {*}$route_args

# A route that stops with violations left goes on from its wires, up to two
# more calls while the count falls. The top's first call left 30 at the mouth
# of the east archive fence, and once its second call left 20 there.
set left [route_violations $::env(REPORTS)/route_drc.rpt]
for {set call 2} {$call <= 3 && $left > 0} {incr call} {
    puts "route: $left violations before call $call, routing on"
    detailed_route {*}$route_args
    set before $left
    set left [route_violations $::env(REPORTS)/route_drc.rpt]
    if {$left >= $before} break
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The extraction below drops the router's patches, so the database is
# written first.
write_db      $::env(RESULTS)/6_route.odb
write_def     $::env(RESULTS)/6_route.def
write_verilog $::env(RESULTS)/6_route.v

# ------------------------------------------------------------------------------
# Figures on extracted wires
# ------------------------------------------------------------------------------

extract_for_timing $platform/rcx_patterns.rules $::env(RESULTS)/6_route.spef
port_budgets_on_wires
write_summary route

# Scan links on extracted wires
if {[info exists ::env(SCAN_LINK_MARGIN)] && $::env(SCAN_LINK_MARGIN) ne ""} {
    source flow/scan_order.tcl
    check_scan_links route $::env(SCAN_LINK_MARGIN)
}
puts "route: [check_antennas -report_file $::env(REPORTS)/antenna_route.rpt] antenna violations"
