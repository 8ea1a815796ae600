# ==============================================================================
# stage_procs.tcl
# Hold repair, extraction and figures of a stage
# ==============================================================================

# Hold cells come from the RVT library alone, so only RVT stays usable while
# hold is repaired. Lifting the mark also frees the faster flavours of the
# cells that the flow never adds; REPAIR_KEEP_DONT_USE marks those again.
proc repair_hold_rvt {margin} {
    set fast_cells [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
    set_dont_use $fast_cells
    repair_timing -hold -hold_margin $margin
    unset_dont_use $fast_cells
    if {[info exists ::env(REPAIR_KEEP_DONT_USE)] && $::env(REPAIR_KEEP_DONT_USE)} {
        set_dont_use $::flow_dont_use
    }
}

# The port budgets count from a register at the clock's mean arrival, which
# the constraints pick when they are read. Read before the wires, they pick
# it by ideal wires: on the top's new tree the ECO stage then read setup at
# +11.1 ps, and the same database read -64.3 ps with the constraints read on
# its extracted wires, as the sign-off reads them. PORT_BUDGETS_ON_WIRES
# reads the constraints again on each new set of parasitics. The tile keeps
# its release 1.0 flow.
proc port_budgets_on_wires {} {
    if {[info exists ::env(PORT_BUDGETS_ON_WIRES)] && $::env(PORT_BUDGETS_ON_WIRES)} {
        read_sdc $::env(SDC_FILE)
    }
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

# Clock arrival at the registers on port paths: late arrivals come from the
# slow corner and early ones from the fast corner in a two-corner session.
proc write_port_skew {stage exclude} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set registers {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set skip 0
        foreach pattern $exclude { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only]
        } else {
            set pins [get_fanin -to $port -startpoints_only]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            dict set registers [$inst getName] 1
        }
    }
    # by clock, since each clock has its own tree
    set late  [dict create]
    set early [dict create]
    foreach name [dict keys $registers] {
        set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock==1"]
        if {![llength $clock_pin]} continue
        set clock [get_property [lindex [get_property $clock_pin clocks] 0] name]
        dict lappend late  $clock [get_property $clock_pin arrival_max_rise]
        dict lappend early $clock [get_property $clock_pin arrival_min_rise]
    }
    set lines {}
    foreach clock [lsort [dict keys $late]] {
        lappend lines [format "%-30s %d" port_registers_$clock [llength [dict get $late $clock]]]
        foreach side {late early} {
            set values [dict get [set $side] $clock]
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend lines [format "%-30s %.1f / %.1f / %.1f" port_arrival_${side}_${clock}_ps $low $mean $high]
            lappend lines [format "%-30s %.1f" port_skew_${side}_${clock}_ps [expr {max($high - $mean, $mean - $low)}]]
        }
    }
    set channel [open $::env(REPORTS)/${stage}_port_skew.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# Violations in a router's report; a missing report is an error
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
