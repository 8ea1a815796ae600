# ==============================================================================
# annotation.tcl
# Cell libraries and parasitic coverage for the timing scripts
# ==============================================================================
#
# Shared by the timing scripts that read extracted parasitics: flat timing,
# port register clocks, the clock relation and the exceptions.

# Reads the kit's libraries of one corner, each of its files once, with the
# script's name as TAG in the error.
proc read_corner_cells {tag platform corner} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            # The kit links an older name of one library to its newer file.
            set found [lsort -unique [lmap file [glob -nocomplain \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
                expr {[file type $file] eq "link" ? [file join [file dirname $file] [file readlink $file]] : $file}
            }]]
            if {[llength $found] != 1} {
                error "$tag: [llength $found] libraries of $group $vt at $corner"
            }
            read_liberty [lindex $found 0]
        }
    }
}

# Escapes a name for the pattern of a get_* query.
proc literal {name} { string map {\[ \\\[ \] \\\] * \\* ? \\?} $name }

# Stops the run, with the script's name as TAG, unless every driver without
# parasitics has a net without loads and no driver is partly annotated.
# Returns the count of drivers without parasitics.
proc check_annotation {tag} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
            $annotation -> unannotated_count unannotated_list partial_count partial_list]} {
        error "$tag: unreadable parasitic annotation report:\n$annotation"
    }
    set unannotated_pins [regexp -all -inline {\S+} $unannotated_list]
    if {[llength $unannotated_pins] != $unannotated_count} {
        error "$tag: unreadable list of unannotated drivers"
    }
    set loaded {}
    foreach name $unannotated_pins {
        set pin [get_pins -quiet [literal [string map {\\ {}} $name]]]
        if {![llength $pin]} {
            # An input port whose net has no wire, as the open extractor
            # leaves an unread input
            set pin [get_ports -quiet [literal [string map {\\ {}} $name]]]
        }
        if {[llength $pin] != 1} {
            error "$tag: unannotated driver $name not found"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL" &&
            [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    set problems {}
    if {[llength $loaded]} {
        lappend problems "[llength $loaded] nets with loads have no parasitics ([join [lrange $loaded 0 2] {, }])"
    }
    if {$partial_count} {
        lappend problems "$partial_count drivers are partly annotated\
                       ([join [lrange [string trim $partial_list] 0 2] {, }])"
    }
    if {[llength $problems]} {
        error "$tag: [join $problems {, }]"
    }
    return $unannotated_count
}
