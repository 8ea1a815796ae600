# ==============================================================================
# stage_procs.tcl
# Hold repair, extraction and figures of a stage
# ==============================================================================

# Hold cells come from the RVT library alone, so only RVT stays usable while
# hold is repaired.
proc repair_hold_rvt {margin} {
    set fast_cells [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
    set_dont_use $fast_cells
    repair_timing -hold -hold_margin $margin
    unset_dont_use $fast_cells
}

# The timer takes extracted parasitics only through a SPEF file.
proc extract_for_timing {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

proc write_summary {stage} {
    set block   [ord::get_db_block]
    set reports $::env(REPORTS)
    file mkdir $reports
    set units   [expr {double([$block getDbUnitsPerMicron])}]

    # cells and area
    set cells 0
    set area  0.0
    array set count {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* $name]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { incr count($flavour) }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
    set total [expr {max(1, $count(R) + $count(L) + $count(SL))}]

    set lines {}
    lappend lines [format "%-22s %s" stage $stage]
    lappend lines [format "%-22s %d" cells $cells]
    lappend lines [format "%-22s %.1f" cell_area_um2 $area]
    lappend lines [format "%-22s %.1f" cell_utilization_pct [expr {100.0 * $area / $core_area}]]
    lappend lines [format "%-22s %.1f / %.1f / %.1f" rvt_lvt_slvt_pct \
        [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] \
        [expr {100.0 * $count(SL) / $total}]]

    # timing by corner
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines [format "%-22s %.1f" setup_wns_${name}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        lappend lines [format "%-22s %.1f" setup_tns_${name}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        lappend lines [format "%-22s %.1f" hold_wns_${name}_ps  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        lappend lines [format "%-22s %.1f" hold_tns_${name}_ps  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
            > $reports/${stage}_setup_$name.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $reports/${stage}_hold_$name.rpt
    }

    # limits and clock
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    set violations 0
    set channel [open $reports/${stage}_electrical.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {\(VIOLATED\)|VIOLATED\s*$} $line]} { incr violations }
    }
    close $channel
    lappend lines [format "%-22s %d" limit_violations $violations]
    # Both reports take the extremes over all corners unless each is named.
    file delete $reports/${stage}_clock.rpt
    foreach scene [sta::scenes] {
        report_clock_skew -scenes $scene >> $reports/${stage}_clock.rpt
        report_clock_latency -scenes $scene >> $reports/${stage}_clock.rpt
    }

    set channel [open $reports/${stage}_summary.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
