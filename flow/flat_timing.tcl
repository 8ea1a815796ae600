# ==============================================================================
# flat_timing.tcl
# Timing across the hierarchy, one mode and corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(DESIGN_NAME)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set output   $::env(FLAT_TIMING_DIR)
set strict   $::env(FLAT_TIMING_STRICT)
set run      ${mode}_${corner}
set started  [clock seconds]
file mkdir $output

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat_timing: input $path is missing or empty"
    }
    return $path
}

# literal, read_corner_cells and check_annotation
source flow/annotation.tcl

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

set block        $::env(FLAT_BLOCK)
set netlist      [input_file $::env(FLAT_NETLIST)]
set spef         [input_file $::env(FLAT_SPEF)]
set constraints  [input_file $::env(SDC_FILE)]
set macro_libs   [lmap library $::env(FLAT_MACRO_LIBS) { input_file $library }]
if {$block ne ""} {
    set block_netlist [input_file $::env(FLAT_BLOCK_NETLIST)]
    set block_spef    [input_file $::env(FLAT_BLOCK_SPEF)]
}

# ------------------------------------------------------------------------------
# Cells and macros of the corner
# ------------------------------------------------------------------------------

# No LEF is read, so the design links from Liberty alone. Only then does
# read_spef take a hierarchical -path, and the block copies stay modules.
read_corner_cells flat_timing $platform $corner
foreach library $macro_libs {
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Netlists, the block's copies as modules
# ------------------------------------------------------------------------------

read_verilog $netlist
if {$block ne ""} {
    read_verilog $block_netlist
}
if {![link_design $design]} {
    error "flat_timing: $design does not link"
}

# Cells without a timing view become empty boxes. Fill and tap cells have no
# pins in the netlist and may stay so. Any other such cell is unlinked.
set leaves 0
set unlinked {}
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
    incr leaves
    if {[get_property $instance liberty_cell] eq "NULL"} {
        dict lappend unlinked [get_property $instance ref_name] $instance
    }
}
set empty_boxes 0
dict for {cell instances} $unlinked {
    set pins [get_pins -quiet -of_objects $instances]
    if {[llength $pins]} {
        error "flat_timing: [llength $instances] instances of $cell have no timing view,\
               among them [get_full_name [lindex $instances 0]]"
    }
    incr empty_boxes [llength $instances]
}

set copies {}
set copy_cells {}
if {$block ne ""} {
    foreach instance [get_cells -hierarchical * -filter "ref_name == $block"] {
        if {![get_property $instance is_hierarchical]} {
            error "flat_timing: [get_full_name $instance] is linked as a cell, not as the module $block"
        }
        set name [get_full_name $instance]
        lappend copies $name
        dict set copy_cells $name [llength [get_cells -quiet [literal $name]/*]]
    }
    if {![llength $copies]} {
        error "flat_timing: no instance of $block in $design"
    }
    if {[llength [lsort -unique [dict values $copy_cells]]] != 1 || [lindex [dict values $copy_cells] 0] == 0} {
        error "flat_timing: the copies of $block differ in cell count: $copy_cells"
    }
}

# ------------------------------------------------------------------------------
# Parasitics, the design's own and one file for every copy
# ------------------------------------------------------------------------------

read_spef $spef
foreach copy $copies {
    read_spef -path $copy $block_spef
}

# Only drivers whose nets have no load may go without parasitics.
set unannotated_count [check_annotation flat_timing]

# ------------------------------------------------------------------------------
# Constraints of the mode, clocks propagated
# ------------------------------------------------------------------------------

# The port delays count from the mean arrival of the built tree, which the
# constraints measure once the parasitics are in.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

if {![llength [all_clocks]]} {
    error "flat_timing: $constraints defines no clock"
}
with_output_to_variable unclocked { check_setup -no_clock }
if {[string trim $unclocked] ne ""} {
    error "flat_timing: [string trim $unclocked]"
}

# The derates must hold at least the specification's 5% early and late on
# every cell and net. The constraints as the timer holds them are written
# out, where one line without -cell_delay or -net_delay sets both.
write_sdc $output/$run.sdc
set channel [open $output/$run.sdc]
set written [read $channel]
close $channel
set derates {}
foreach line [split $written "\n"] {
    if {![regexp {^set_timing_derate (.*) ([0-9.]+)$} $line -> options value] || [string match {*\[*} $options]} {
        continue
    }
    set kinds [regexp -all -inline -- {-(?:cell|net)_delay} $options]
    if {![llength $kinds]} { set kinds {-cell_delay -net_delay} }
    foreach kind $kinds {
        foreach side {early late} {
            if {[string match *-$side* $options]} { dict set derates $kind $side $value }
        }
    }
}
foreach kind {-cell_delay -net_delay} {
    if {![dict exists $derates $kind early] || [dict get $derates $kind early] > 0.95 ||
        ![dict exists $derates $kind late] || [dict get $derates $kind late] < 1.05} {
        error "flat_timing: the constraints lack a derate of 5% early and late on $kind"
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set setup_slack  [sta::worst_slack_cmd max]
set setup_total  [sta::total_negative_slack_cmd max]
set setup_count  [sta::endpoint_violation_count max]
set hold_slack   [sta::worst_slack_cmd min]
set hold_total   [sta::total_negative_slack_cmd min]
set hold_count   [sta::endpoint_violation_count min]

foreach value [list $setup_slack $hold_slack] {
    if {![string is double -strict $value] || abs($value) > 1.0} {
        error "flat_timing: no timed path in $design"
    }
}
set verdict [expr {$setup_count || $hold_count ? "FAIL" : "PASS"}]

# Violating endpoints by where they lie, inside a copy of the block or not
proc violators {side count} {
    set found {}
    if {$count} {
        with_output_to_variable text {
            report_checks -path_delay $side -slack_max 0 -group_path_count $count -endpoint_path_count 1 \
                -format end -no_line_splits
        }
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> endpoint]} {
                dict set found $endpoint 1
            }
        }
    }
    if {[dict size $found] != $count} {
        error "flat_timing: $count $side endpoints violate, [dict size $found] read from the report"
    }
    return [dict keys $found]
}
set inside {}
foreach {side count} [list max $setup_count min $hold_count] {
    set endpoints [violators $side $count]
    set in_copies 0
    foreach copy $copies {
        incr in_copies [llength [lsearch -all -glob $endpoints [literal $copy]/*]]
    }
    dict set inside $side $in_copies
}

# Worst slack at the endpoints inside the copies, to set against the block's
# own timing
set inner_endpoints {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0 && [lindex [split $name /] 0] in $copies} {
        lappend inner_endpoints $pin
    }
}
proc worst_slack_at {side pins} {
    if {![llength $pins]} { return "" }
    with_output_to_variable text { report_checks -path_delay $side -to $pins -format slack_only -digits 1 }
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
    if {![llength $slacks]} {
        error "flat_timing: unreadable slack report:\n$text"
    }
    tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]
}
set inner_setup [worst_slack_at max $inner_endpoints]
set inner_hold  [worst_slack_at min $inner_endpoints]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report $output/$run.rpt
set channel [open $report w]
puts $channel "Flat timing of $design, mode $mode, corner $corner: $verdict"
puts $channel ""
puts $channel [format "%-22s %s" netlist $netlist]
puts $channel [format "%-22s %s" parasitics $spef]
if {$block ne ""} {
    puts $channel [format "%-22s %s" "$block netlist" $block_netlist]
    puts $channel [format "%-22s %s" "$block parasitics" $block_spef]
}
puts $channel [format "%-22s %s" constraints $constraints]
puts $channel [format "%-22s %s" macro_libraries $macro_libs]
puts $channel ""
puts $channel [format "%-22s %d" leaf_cells $leaves]
puts $channel [format "%-22s %d" empty_boxes $empty_boxes]
if {$block ne ""} {
    puts $channel [format "%-22s %d" copies_of_$block [llength $copies]]
    puts $channel [format "%-22s %d" cells_per_copy [lindex [dict values $copy_cells] 0]]
}
puts $channel [format "%-22s %d" unloaded_drivers $unannotated_count]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel [format "%-22s %.1f ps" mean_arrival_$name [mean_clock_arrival $name]]
}
puts $channel ""
if {$block ne ""} {
    puts $channel "Slack in ps. The last two columns hold the endpoints inside the copies of $block."
} else {
    puts $channel "Slack in ps."
}
puts $channel ""
puts $channel [format "%-8s %10s %12s %10s %10s %10s" check worst total endpoints "in copies" "worst in"]
puts $channel [format "%-8s %10s %12s %10d %10d %10s" setup [ps $setup_slack] [ps $setup_total] $setup_count \
    [dict get $inside max] $inner_setup]
puts $channel [format "%-8s %10s %12s %10d %10d %10s" hold [ps $hold_slack] [ps $hold_total] $hold_count \
    [dict get $inside min] $inner_hold]
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
report_checks -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format end \
    -digits 1 >> $report

set line [format "%-6s %-3s %s  setup %9s ps %12s ps %6d  hold %8s ps %10s ps %6d  %4d s" $mode $corner $verdict \
    [ps $setup_slack] [ps $setup_total] $setup_count [ps $hold_slack] [ps $hold_total] $hold_count \
    [expr {[clock seconds] - $started}]]
set channel [open $output/summary.txt a]
puts $channel $line
close $channel
puts "flat_timing: $line"

if {$verdict eq "FAIL" && $strict} {
    exit 1
}
