# ==============================================================================
# write_views.tcl
# Abstract, timing and netlist views of the routed tile
# ==============================================================================

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are timed from a copy of the constraints without them.
# The copy inlines the files that the mode file sources.
proc inline_constraints {path} {
    set text ""
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
            append text [inline_constraints $included]
        } elseif {![regexp {^\s*set_driving_cell\b} $line]} {
            append text "$line\n"
        }
    }
    close $channel
    return $text
}

set views $::env(VIEWS)
file mkdir $views
set view_constraints $views/$::env(DESIGN_NAME)_views.sdc
set channel [open $view_constraints w]
puts -nonewline $channel [inline_constraints $::env(SDC_FILE)]
close $channel
set ::env(SDC_FILE) $view_constraints

source flow/read_design.tcl
source flow/stage_procs.tcl

# Port budgets count from the tree's mean arrival, which needs the extracted
# clock wires, so the constraints are read again after extraction. The
# recovered levels' views take the open extractor's parasitics (VIEWS_SPEF,
# flow/extract_rc.tcl); the closed levels' views keep the extraction that
# closed them.
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    file copy -force $::env(VIEWS_SPEF) $views/$::env(DESIGN_NAME).spef
    read_spef $views/$::env(DESIGN_NAME).spef
} else {
    extract_for_timing $platform/rcx_patterns.rules $views/$::env(DESIGN_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME).v
    write_sdc     $views/$::env(DESIGN_NAME).sdc
}
