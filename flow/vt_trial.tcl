# ==============================================================================
# vt_trial.tcl
# Trial swap of fast cells to RVT by slack
# ==============================================================================

source flow/read_design.tcl
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Cells, slack and shares
# ------------------------------------------------------------------------------

# A cell's slack is the worst over its data pins, in ps. Clock gates sit in the
# clock path, which ideal clocks do not time, so they are never swapped.
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc rvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]} { return "" }
    if {[string match ICG* $master]} { return "" }
    set twin ${stem}R
    if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
    return $twin
}

proc shares {} {
    array set count {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
            && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr count($flavour)
        }
    }
    set total [expr {double($count(R) + $count(L) + $count(SL))}]
    list [expr {100 * $count(SL) / $total}] [expr {100 * $count(L) / $total}] \
         [expr {100 * $count(R) / $total}]
}

proc worst_ps {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc total_ps {} { sta::time_sta_ui [sta::total_negative_slack_cmd max] }

set rows {}
proc record {label swapped undone} {
    lassign [shares] slvt lvt rvt
    lappend ::rows [format "%-10s %8d %8d %7.1f %7.1f %7.1f %9.1f %9.1f" \
        $label $swapped $undone $slvt $lvt $rvt [worst_ps] [total_ps]]
    puts [lindex $::rows end]
}
record placed 0 0

# ------------------------------------------------------------------------------
# Swap passes, each holding the worst slack to its own floor
# ------------------------------------------------------------------------------

# Cells are taken in order of their slack on the placed database, most first.
# A cell is swapped only while its own slack still exceeds the floor, and
# goes back if the worst slack then falls below it. Cells of one path share
# its slack, so each swap is judged on the timing as it stands after the last.
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set twin [rvt_twin $master]
    if {$twin ne ""} {
        lappend candidates [list $inst $master $twin [cell_slack $inst]]
    }
}
set candidates [lsort -real -decreasing -index 3 $candidates]

foreach floor $::env(VT_TRIAL_FLOORS) {
    set swapped 0
    set undone 0
    set remaining {}
    foreach entry $candidates {
        lassign $entry inst master twin
        if {[cell_slack $inst] <= $floor} {
            lappend remaining $entry
            continue
        }
        replace_cell $inst $twin
        if {[worst_ps] < $floor} {
            replace_cell $inst $master
            incr undone
            lappend remaining $entry
        } else {
            incr swapped
        }
    }
    set candidates $remaining
    record ">= $floor" $swapped $undone
}

# ------------------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------------------

set table [open $reports/vt_trial.txt w]
puts $table [format "%-10s %8s %8s %7s %7s %7s %9s %9s" \
    floor_ps swapped undone slvt_pct lvt_pct rvt_pct wns_ps tns_ps]
foreach row $rows { puts $table $row }
close $table

report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/vt_trial_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/vt_trial_hold.rpt

write_db  $::env(RESULTS)/5_vt_trial.odb
write_def $::env(RESULTS)/5_vt_trial.def
