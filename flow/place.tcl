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

# The buffers of fenced ports join their stage's fence, at their pins. Left
# free, the archive bus's output buffers gathered at the channel mouths west
# of the east fence, and each bit crossed into the fence twice, which the
# router could not close (top_route_04).
if {[info exists ::env(MARGIN_FENCES)] && $::env(MARGIN_FENCES) ne ""} {
    set core  [$block getCoreArea]
    set moved 0
    foreach {pattern pins} $::env(MARGIN_FENCES) {
        set region NULL
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [$inst getRegion] ne "NULL"} {
                set region [$inst getRegion]
                break
            }
        }
        if {$region eq "NULL"} {
            error "place: no fenced cell matches $pattern"
        }
        foreach bterm [$block getBTerms] {
            if {![string match $pins [$bterm getName]]} continue
            set loads [[$bterm getNet] getITerms]
            if {[llength $loads] != 1} continue
            set buffer [[lindex $loads 0] getInst]
            if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getRegion] ne "NULL"} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set width [[$buffer getMaster] getWidth]
            if {[$box xMin] <= [$core xMin]} {
                set x [$core xMin]
            } else {
                set x [expr {[$core xMax] - $width}]
            }
            $region addInst $buffer
            $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
            incr moved
        }
    }
    puts "place: $moved port buffers moved into their fences"
}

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
