# ==============================================================================
# cut_resistance.tcl
# Via resistance of each cut layer for extraction
# ==============================================================================

# The technology LEF gives the cut layers no resistance, so the open
# extractor reads every via as a short. The platform's RC file gives each
# cut layer's resistance per via, in kohm, for the placement estimates; the
# same values, in ohm, go on the database's cut layers, where the extractor
# reads them.
proc set_cut_resistance {rc_file} {
    set channel [open $rc_file]
    set text [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    set set_layers {}
    foreach {match layer kohm} [regexp -all -inline -line \
            {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+([-0-9.eE+]+)\s*$} $text] {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
            error "set_cut_resistance: $layer of $rc_file is no cut layer"
        }
        $cut setResistance [expr {$kohm * 1000.0}]
        lappend set_layers [format "%s %.1f" $layer [expr {$kohm * 1000.0}]]
    }
    if {![llength $set_layers]} {
        error "set_cut_resistance: no via resistance in $rc_file"
    }
    puts "set_cut_resistance: ohm per via: [join $set_layers {, }]"
}
