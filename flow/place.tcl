# ==============================================================================
# place.tcl
# Global placement, repair and detailed placement
# ==============================================================================

source flow/read_design.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Cells named in PLACE_PADDED keep PLACE_PADDING free sites on each side, so
# that they spread along their fence and not into its end.
if {[info exists ::env(PLACE_PADDED)] && $::env(PLACE_PADDED) ne ""} {
    set_placement_padding -instances [get_cells $::env(PLACE_PADDED)] \
        -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

# Pins are fixed by the floorplan.
global_placement -skip_io -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

source flow/scan_stitch.tcl

write_db $::env(RESULTS)/4_1_global.odb

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement

write_db      $::env(RESULTS)/4_place.odb
write_def     $::env(RESULTS)/4_place.def
write_verilog $::env(RESULTS)/4_place.v
