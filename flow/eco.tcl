# ==============================================================================
# eco.tcl
# Last setup, hold and limit repair on the routed tile
# ==============================================================================

source flow/read_corners.tcl
source flow/stage_procs.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set rules $platform/rcx_patterns.rules
extract_for_timing $rules $::env(RESULTS)/7_eco_start.spef
port_budgets_on_wires

# ------------------------------------------------------------------------------
# Misses on extracted wires
# ------------------------------------------------------------------------------

proc worst {side} {
    set slack 1e30
    foreach scene [sta::scenes] {
        set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $slack
}

# The timer gives a net that case analysis holds constant no transition, so
# the slew and load of the scan enable tree go unseen in the functional
# constraints. ECO_LIFT_CASE lists such ports with their value in those
# constraints: the case is lifted while limits are counted and repaired, and
# set again for timing.
proc lift_case {} {
    foreach {port value} $::env(ECO_LIFT_CASE) {
        unset_case_analysis [get_ports $port]
    }
}

proc restore_case {} {
    foreach {port value} $::env(ECO_LIFT_CASE) {
        set_case_analysis $value [get_ports $port]
    }
}

proc limit_misses {} {
    lift_case
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    restore_case
    regexp -all {VIOLATED} $text
}

# Hold buffers put in before routing can outlast the clock arrivals that
# asked for them. On the routed top, seven of them held an archive input
# path 64 ps over its hold check at FF and 1 ps short of setup at SS. Each
# hold buffer on the worst path of an end short of setup is taken out while
# every end after it keeps the hold margin plus the buffer's own delay at
# the slow corner, where it is largest.
set ::unpadded_neighbours {}
proc remove_spare_hold_buffers {setup_margin hold_margin} {
    set block [ord::get_db_block]

    # candidates first, since a removal deletes pins that later paths hold
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[string match hold* $name] && $name ni $candidates} { lappend candidates $name }
        }
    }

    set removed {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set cell   [get_cells $name]
        set pin    [get_pins $name/Y]
        set input  [get_pins $name/A]
        set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
        if {[get_property $pin slack_min] - $delay < $hold_margin} continue

        # the wires on both sides are routed again as one net
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
        set neighbours {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} { lappend neighbours [[$iterm getInst] getName] }
            }
        }
        remove_buffers [list $cell]
        lappend removed $name
        lappend ::unpadded_neighbours {*}$neighbours
    }
    return $removed
}

# setup repair, then spare hold buffers out of the paths still short
proc repair_setup {where} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    if {[worst max] < $::env(ECO_SETUP_MARGIN)} {
        set removed [remove_spare_hold_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
        puts "eco: [llength $removed] hold buffers taken out $where"
    }
}

set setup_before  [worst max]
set hold_before   [worst min]
set limits_before [limit_misses]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limit violations" \
          $setup_before $hold_before $limits_before]

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

if {$setup_before < $::env(ECO_SETUP_MARGIN) || $hold_before < $::env(ECO_HOLD_MARGIN) ||
    $limits_before > 0} {

    # Cells as they stand, so that the wires of every net at a new, resized
    # or moved cell can be taken out for the router.
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # Each repair runs only for its own kind of miss, so that a clean side
    # of the design is not sized again.
    if {$limits_before > 0} {
        lift_case
        repair_design
        restore_case
    }
    if {$setup_before < $::env(ECO_SETUP_MARGIN)} {
        repair_setup "of paths still short of setup"
    }

    if {[worst min] < $::env(ECO_HOLD_MARGIN)} {
        repair_hold_rvt $::env(ECO_HOLD_MARGIN)
    }

    # Hold buffers of that repair can take the setup back on port paths with
    # a narrow window, so setup is repaired once more where it is short.
    if {[worst max] < $::env(ECO_SETUP_MARGIN)} {
        repair_setup "after hold repair"
    }

    detailed_placement
    check_placement -verbose

    # the cells beside removed hold buffers, then every new, resized or
    # moved cell
    set rewired {}
    foreach name $::unpadded_neighbours {
        set neighbour [$block findInst $name]
        if {$neighbour ne "NULL"} { lappend rewired $neighbour }
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        lappend rewired $inst
    }
    set touched {}
    foreach inst $rewired {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        {*}$::env(ROUTE_OPTIONS)

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

write_db      $::env(RESULTS)/7_eco.odb
write_def     $::env(RESULTS)/7_eco.def
write_verilog $::env(RESULTS)/7_eco.v

extract_for_timing $rules $::env(RESULTS)/7_eco.spef
port_budgets_on_wires
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d limit violations" \
          [worst max] [worst min] [limit_misses]]
write_summary eco

# Clock arrivals at the taps and registers on extracted wires
if {[$block findInst clktrunk_clk_0] ne "NULL"} {
    source flow/clock_trunk.tcl
    write_trunk_report eco clk [trunk_taps clk]
}

# Scan links on extracted wires
if {[info exists ::env(SCAN_LINK_MARGIN)] && $::env(SCAN_LINK_MARGIN) ne ""} {
    source flow/scan_order.tcl
    check_scan_links eco $::env(SCAN_LINK_MARGIN)
}
