# ==============================================================================
# exceptions.tcl
# Endpoints reached by each timing exception, one mode and corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(DESIGN_NAME)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set output   $::env(EXCEPTIONS_DIR)
set run      ${mode}_${corner}
set started  [clock seconds]
file mkdir $output

# literal and read_corner_cells
source flow/annotation.tcl

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "exceptions: input $path is missing or empty"
    }
    return $path
}

set netlist     [input_file $::env(EXCEPTIONS_NETLIST)]
set spef        [input_file $::env(EXCEPTIONS_SPEF)]
set constraints [input_file $::env(SDC_FILE)]
set macro_libs  [lmap library $::env(EXCEPTIONS_MACRO_LIBS) { input_file $library }]

# ------------------------------------------------------------------------------
# Cells, macros by their timing views
# ------------------------------------------------------------------------------

read_corner_cells exceptions $platform $corner
foreach library $macro_libs {
    read_liberty $library
}

read_verilog $netlist
if {![link_design $design]} {
    error "exceptions: $design does not link"
}
# Unloaded macro outputs may go without parasitics. A driver with only part
# of its net annotated stops the run.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated partial] || $partial} {
    error "exceptions: parasitics incomplete:\n$annotation"
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Exceptions as written, with file and line
# ------------------------------------------------------------------------------

# The files are read again line by line, following each source command
# inside the project. The arguments are evaluated after read_sdc, so the
# variables that the constraints set are known.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set kept_commands [concat $path_commands set_case_analysis]
set other_commands {set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc}

proc collect {file} {
    global kept_commands other_commands
    set found {}
    set channel [open $file]
    set number 0
    set text ""
    foreach line [split [read $channel] "\n"] {
        incr number
        if {$text eq ""} { set first $number }
        append text $line "\n"
        if {![info complete $text]} { continue }
        set command [string trim $text]
        set text ""
        set name [lindex [regexp -inline {^\S+} $command] 0]
        if {$name eq "source" && [file pathtype [lindex $command 1]] eq "relative"} {
            lappend found {*}[collect [lindex $command 1]]
        } elseif {$name in $kept_commands} {
            lappend found [list $file:$first $name $command]
        } elseif {$name in $other_commands} {
            error "exceptions: $file:$first, $name is not analysed by this script"
        }
    }
    close $channel
    return $found
}
set exceptions [collect $constraints]

proc exception_words {args} { return $args }

# ------------------------------------------------------------------------------
# Endpoint kinds
# ------------------------------------------------------------------------------

proc kind {pin} {
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set instance  [get_cells -of_objects $pin]
    set reference [get_property $instance ref_name]
    regsub {\[.*} [get_property $pin lib_pin_name] {} name
    if {[regexp {^(SDF|DFF)} $reference]} {
        # Synthesis names a register with a synchronous reset $_SDFF*.
        if {$name eq "D" && [regexp {\$_SDFF} [get_full_name $instance]]} {
            return "flop D, synchronous reset"
        }
        return "flop $name"
    }
    if {[regexp {^ICG} $reference]} {
        return "clock gate $name"
    }
    return "$reference $name"
}

proc kinds_text {endpoints} {
    set counts {}
    dict for {name kind} $endpoints { dict incr counts $kind }
    set parts {}
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend parts "$count $kind"
    }
    return [join $parts ", "]
}

# Endpoints of the paths that match, worst slack among the timed ones
proc reached {points side unconstrained} {
    set options [list -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    if {$unconstrained} { lappend options -unconstrained }
    set endpoints {}
    set worst ""
    foreach path [find_timing_paths {*}$points {*}$options] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {![dict exists $endpoints $name]} {
            dict set endpoints $name [kind $pin]
        }
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20 &&
            ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $name]
        }
    }
    return [list $endpoints $worst]
}

proc slack_text {worst} {
    if {$worst eq ""} { return "untimed" }
    format "%.1f ps at %s" [lindex $worst 0] [lindex $worst 1]
}

# ------------------------------------------------------------------------------
# Each exception in turn
# ------------------------------------------------------------------------------

set rows {}
set total 0
foreach exception $exceptions {
    lassign $exception where name command
    set words [uplevel #0 "::exception_words [string range $command [string length $name] end]"]

    if {$name eq "set_case_analysis"} {
        # The check pins that it holds, and the arcs through cells that its
        # constant cuts at a side input. Timing checks that a when condition
        # turns off are left out, since each such check has an unconditional
        # twin.
        set objects [lindex $words 1]
        set held {}
        foreach pin [get_fanout -from $objects -flat -endpoints_only -trace_arcs all] {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                dict set held [get_full_name $pin] [kind $pin]
            }
        }
        set owners {}
        foreach pin [get_fanout -from $objects -flat -trace_arcs all] {
            if {[get_property $pin is_port] || [sta::pin_sim_logic_value $pin] ni {0 1}} { continue }
            dict set owners [get_full_name [get_cells -of_objects $pin]] 1
        }
        with_output_to_variable disabled { report_disabled_edges }
        set arcs {}
        foreach line [split $disabled "\n"] {
            lassign $line instance from to reason
            if {[llength $line] < 4 || $reason ne "constant" || ![dict exists $owners $instance]} { continue }
            set pins [lmap pin [list $from $to] { get_pins [literal $instance]/$pin }]
            if {[get_property [lindex $pins 1] direction] ne "output" ||
                [lsearch -exact [lmap pin $pins { sta::pin_sim_logic_value $pin }] 0] >= 0 ||
                [lsearch -exact [lmap pin $pins { sta::pin_sim_logic_value $pin }] 1] >= 0} {
                continue
            }
            regexp {^(.+?)x[0-9]} [get_property [get_cells [literal $instance]] ref_name] -> cell
            dict incr arcs "$cell $from to $to"
        }
        set arc_text [join [lmap {arc count} $arcs { concat $count $arc }] ", "]
        lappend rows [list $where $command "held constant" [dict size $held] [kinds_text $held] \
            "arcs disabled: [expr {$arc_text eq "" ? "none" : $arc_text}]" [expr {[dict size $held] + [dict size $arcs]}]]
        continue
    }

    set points {}
    set setup 0
    set hold 0
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from - -to - -through {
                lappend points $word [lindex $words [incr index]]
            }
            -setup { set setup 1 }
            -hold  { set hold 1 }
            -ignore_clock_latency - -start - -end - -comment {
                if {$word eq "-comment"} { incr index }
            }
            default {
                if {![string is double -strict $word]} {
                    error "exceptions: $where, option $word is not analysed by this script"
                }
            }
        }
    }
    switch -- $name {
        set_max_delay { set sides max; set flag -setup }
        set_min_delay { set sides min; set flag -hold }
        set_multicycle_path {
            set sides [expr {$hold ? "min" : "max"}]
            set flag  [expr {$hold ? "-hold" : "-setup"}]
        }
        set_false_path {
            if {$setup == $hold} {
                set sides {max min}
                set flag ""
            } else {
                set sides [expr {$setup ? "max" : "min"}]
                set flag  [expr {$setup ? "-setup" : "-hold"}]
            }
        }
    }

    # Slack with the exception, where it still leaves a check
    set bounded ""
    if {$name ne "set_false_path"} {
        set bounded [lindex [reached $points $sides 0] 1]
    }

    # The paths that it matches, found with the exception lifted
    unset_path_exceptions {*}$flag {*}$points
    set endpoints {}
    set normal ""
    foreach side $sides {
        lassign [reached $points $side 1] found worst
        set endpoints [dict merge $endpoints $found]
        if {$worst ne "" && ($normal eq "" || [lindex $worst 0] < [lindex $normal 0])} {
            set normal $worst
        }
    }
    uplevel #0 $command

    incr total [dict size $endpoints]
    set slacks "without it: [slack_text $normal]"
    if {$name ne "set_false_path"} {
        set slacks "with it: [slack_text $bounded], $slacks"
    }
    lappend rows [list $where $command "endpoints" [dict size $endpoints] [kinds_text $endpoints] $slacks \
        [dict size $endpoints]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report $output/$run.rpt
set channel [open $report w]
puts $channel "Timing exceptions of $design, mode $mode, corner $corner"
puts $channel ""
puts $channel [format "%-22s %s" netlist $netlist]
puts $channel [format "%-22s %s" parasitics $spef]
puts $channel [format "%-22s %s" constraints $constraints]
puts $channel [format "%-22s %s" macro_libraries $macro_libs]
puts $channel [format "%-22s %d" unannotated_drivers $unannotated]
puts $channel [format "%-22s %d" exceptions [llength $rows]]
puts $channel [format "%-22s %d" excepted_endpoints $total]
foreach row $rows {
    lassign $row where command measure count kinds note reach
    puts $channel ""
    puts $channel $where
    puts $channel "    [regsub -all {\s+} $command { }]"
    puts $channel [format "    %-14s %d" $measure $count]
    if {$kinds ne ""} { puts $channel "    kinds          $kinds" }
    puts $channel "    $note"
    if {$reach == 0} { puts $channel "    matches nothing in this mode" }
}
close $channel

set unmatched [llength [lsearch -all -index 6 -exact $rows 0]]
set line [format "%-9s %-6s %-3s exceptions %2d  unmatched %2d  excepted endpoints %6d  %4d s" $design $mode \
    $corner [llength $rows] $unmatched $total [expr {[clock seconds] - $started}]]
set channel [open $output/summary.txt a]
puts $channel $line
close $channel
puts "exceptions: $line"
