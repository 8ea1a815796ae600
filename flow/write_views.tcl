# ==============================================================================
# write_views.tcl
# Abstract and timing views of the placed tile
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

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
