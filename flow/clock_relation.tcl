# ==============================================================================
# clock_relation.tcl
# Worst slack of the paths between clk and axi_clk, one corner
# ==============================================================================
#
# The figures bound how far the two clocks may stand apart at the pins: a
# late axi_clk takes from the setup of axi_clk to clk and from the hold of
# clk to axi_clk, an early one the other two.

set output $::env(CLOCK_RELATION_DIR)
file mkdir $output
foreach path [list $::env(INPUT_DB) $::env(SDC_FILE) $::env(CLOCK_RELATION_SPEF)] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "clock_relation: input $path is missing or empty"
    }
}

set constraints $::env(SDC_FILE)
set ::env(SDC_FILE) ""
source flow/read_design.tcl
source flow/annotation.tcl
read_spef $::env(CLOCK_RELATION_SPEF)

# Only drivers whose nets have no load may go without parasitics.
check_annotation clock_relation

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

foreach name {clk axi_clk} {
    if {[llength [get_clocks -quiet $name]] != 1} {
        error "clock_relation: $constraints has no clock $name"
    }
}

# Slacks in ps, the constraints' unit
set lines {}
foreach {from to} {clk axi_clk axi_clk clk} {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "clock_relation: no $check path from $from to $to"
        }
        set end   [lindex $ends 0]
        set slack [get_property $end slack]
        set pin   [get_full_name [get_property $end endpoint]]
        set start [get_full_name [get_property $end startpoint]]
        lappend lines [format "%-8s %-8s %-8s %-5s %9.1f ps  %s to %s" \
                           $::env(CORNER) $from $to $check $slack $start $pin]
    }
}
report_checks -from [get_clocks clk] -to [get_clocks axi_clk] -path_delay min_max \
    > $output/paths_$::env(CORNER).rpt
report_checks -from [get_clocks axi_clk] -to [get_clocks clk] -path_delay min_max \
    >> $output/paths_$::env(CORNER).rpt

set summary [open $output/summary_$::env(CORNER).txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
