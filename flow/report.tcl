# ==============================================================================
# report.tcl
# Timing, area and integrity reports of a saved stage
# ==============================================================================

# Every query of the constraints that finds nothing is recorded, since a
# constraint on no object is silently void.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {![llength $found]} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}

source flow/read_design.tcl

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::original_$query $query
}

set stage   $::env(STAGE)
set reports $::env(REPORTS)
file mkdir $reports
set failures {}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ------------------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set gates 0
array set flavour_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^(S?DFF|SDF)} $name]} { incr flops }
    if {[regexp {^ICG} $name]} { incr gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { incr flavour_count($flavour) }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ------------------------------------------------------------------------------
# Timing at the loaded corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]

# The timer lists endpoints that no clock reaches, also those that a
# set_max_delay bounds (asynchronous resets). An endpoint counts as open only
# if no timed path ends there.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set open_endpoints {}
foreach line [split $unconstrained "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> endpoint]} continue
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} { set object [get_ports -quiet $endpoint] }
    with_output_to_variable bound { report_checks -path_delay max -to $object -format end }
    if {![regexp {slack|MET|VIOLATED} $bound]} {
        lappend open_endpoints $endpoint
    }
}
if {[llength $open_endpoints]} {
    lappend failures "unconstrained endpoints:\n[join [lrange $open_endpoints 0 20] \n]"
}
if {[llength $::empty_queries]} {
    lappend failures "constraints that match nothing:\n[join $::empty_queries \n]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[$block getDataBase] getTech]
set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [string compare [$other getName] $name] <= 0} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        lappend failures "supply net [$net getName] has no grid"
    }
}

# ------------------------------------------------------------------------------
# Placement legality
# ------------------------------------------------------------------------------

if {$::env(CHECK_PLACEMENT)} {
    with_output_to_variable placement_text {
        set placement_error [catch { check_placement -verbose -report_file_name $reports/${stage}_placement.rpt }]
    }
    if {$placement_error} {
        lappend failures "check_placement:\n$placement_text"
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set total [expr {max(1, $flavour_count(R) + $flavour_count(L) + $flavour_count(SL))}]
set summary [open $reports/${stage}_summary.txt w]
foreach {key value} [list \
    stage          $stage \
    corner         $corner \
    cells          $cells \
    flops          $flops \
    clock_gates    $gates \
    cell_area_um2  [format %.1f $cell_area] \
    tap_area_um2   [format %.1f $tap_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_um        [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]] \
    die_um         [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] \
    utilization    [format %.1f $utilization] \
    setup_wns_ps   [format %.1f [sta::time_sta_ui $setup_wns]] \
    setup_tns_ps   [format %.1f [sta::time_sta_ui $setup_tns]] \
    hold_wns_ps    [format %.1f [sta::time_sta_ui $hold_wns]] \
    rvt_pct        [format %.1f [expr {100.0 * $flavour_count(R) / $total}]] \
    lvt_pct        [format %.1f [expr {100.0 * $flavour_count(L) / $total}]] \
    slvt_pct       [format %.1f [expr {100.0 * $flavour_count(SL) / $total}]] \
    failures       [llength $failures]] {
    puts $summary [format "%-15s %s" $key $value]
}
close $summary
puts [read [open $reports/${stage}_summary.txt]]

foreach failure $failures {
    puts "FAILED: $failure"
}
if {[llength $failures] && $::env(STRICT)} {
    exit 1
}
