# ==============================================================================
# clock_trunk.tcl
# The top's clock trunk and its taps, built ahead of the tree builder
# ==============================================================================

# Sourced by cts.tcl. The trunk runs from the clock pin to the spine's foot,
# up the spine to a root at the array's centre height, and from the root
# along three branches of equal wire and equal buffers to one tap for each
# pair of tile rows. The middle branch is folded inside the spine. Every
# object is found by query: the pin, the tiles that bound the spine, the
# sinks of the clock.

proc trunk_um {value} { return [ord::microns_to_dbu $value] }

# A buffer centred on x, y in dbu, driven from net and driving a new net
proc trunk_buffer {master_name name net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_trunk: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set out  [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
                      [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffers at each point in turn, the first driven from net; returns them
proc trunk_line {master prefix net points} {
    set buffers {}
    set index 0
    foreach point $points {
        lassign $point x y
        set inst [trunk_buffer $master ${prefix}_$index $net $x $y]
        set net [[$inst findITerm Y] getNet]
        lappend buffers $inst
        incr index
    }
    return $buffers
}

# Points from (x0, y0) to (x1, y1), at most pitch apart, the end included
proc trunk_points {x0 y0 x1 y1 pitch} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / $pitch)))}]
    set points {}
    for {set i 1} {$i <= $steps} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($steps)}] \
                             [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]]
    }
    return $points
}

# The spine's axis, from the hardened blocks on either side of it
proc spine_axis {tile_master} {
    set block [ord::get_db_block]
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lappend west [$box xMax]
        } else {
            lappend east [$box xMin]
        }
    }
    if {![llength $west] || ![llength $east]} {
        error "clock_trunk: no tiles on both sides of the spine"
    }
    return [expr {([tcl::mathfunc::max {*}$west] + [tcl::mathfunc::min {*}$east]) / 2}]
}

# The tile array's extent: west, south, east and north edges in dbu
proc array_extent {tile_master} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        lappend boxes [$inst getBBox]
    }
    return [list [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]] \
                 [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]] \
                 [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]] \
                 [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]]
}

# Location of a sink pin: a hardened block's pin by its shape, a cell's by
# the cell's origin
proc sink_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Builds the trunk of clock from its port and moves every sink of the port's
# net to the tap of its band. Returns the tap nets, south to north.
proc build_clock_trunk {clock tile_master root_y tap_ys pitch buffer layer region_buffer margin_feed spine_reach} {
    set block [ord::get_db_block]
    set port  [$block findBTerm $clock]
    if {$port eq "NULL"} { error "clock_trunk: no port $clock" }
    set port_net [$port getNet]
    set sinks [$port_net getITerms]
    if {![llength $sinks]} { error "clock_trunk: $clock drives nothing" }

    lassign [$port getFirstPinLocation] found px py
    if {!$found} { error "clock_trunk: port $clock has no placed pin" }
    set core  [$block getCoreArea]
    set axis  [spine_axis $tile_master]
    set pitch [trunk_um $pitch]
    set root  [trunk_um $root_y]
    set taps  [lmap y $tap_ys { trunk_um $y }]
    if {[llength $taps] != 3 || [lindex $taps 1] != $root} {
        error "clock_trunk: three taps are needed, the middle one at the root's height"
    }
    set span [expr {[lindex $taps 2] - $root}]
    if {$root - [lindex $taps 0] != $span} {
        error "clock_trunk: the outer taps must lie equally far from the root"
    }

    # From the pin into the core, along the foot of the die to the spine,
    # then up the spine to the root
    set foot [expr {[$core yMin] + [trunk_um 1.5]}]
    set points [list [list $px $foot]]
    if {abs($px - $axis) > [trunk_um 1]} {
        set points [concat $points [trunk_points $px $foot $axis $foot $pitch]]
    }
    set spine [trunk_points $axis $foot $axis $root $pitch]

    # Inverters keep the clock's sense only in pairs: an odd line gets one
    # stage more up the spine.
    if {[string match INV* $buffer] && ([llength $points] + [llength $spine]) % 2} {
        set steps [expr {[llength $spine] + 1}]
        set spine [trunk_points $axis $foot $axis $root [expr {($root - $foot) / double($steps) + 1}]]
    }
    set points [concat $points $spine]
    set trunk [trunk_line $buffer clktrunk_$clock $port_net $points]
    set root_net [[[lindex $trunk end] findITerm Y] getNet]

    # Three branches of equal wire and buffers. The middle one turns back at
    # the height of the outer ones' first buffer, one track column aside.
    set half  [expr {$span / 2}]
    set aside [trunk_um 4]
    set south  [trunk_line $buffer clkbranch_${clock}_s $root_net \
                    [list [list $axis [expr {$root - $half}]] [list $axis [lindex $taps 0]]]]
    set middle [trunk_line $buffer clkbranch_${clock}_m $root_net \
                    [list [list [expr {$axis + $aside}] [expr {$root + $half}]] \
                          [list [expr {$axis + $aside}] $root]]]
    set north  [trunk_line $buffer clkbranch_${clock}_n $root_net \
                    [list [list $axis [expr {$root + $half}]] [list $axis [lindex $taps 2]]]]
    set tap_buffers [list [lindex $south end] [lindex $middle end] [lindex $north end]]
    set tap_nets [lmap tap $tap_buffers { [$tap findITerm Y] getNet }]

    # Every sink moves to a net of its region. The array's rows part halfway
    # between the taps, and the north band joins the north tap. The margin
    # strips of each band get a root of their own beside their sinks, driven
    # from the band's tap, and the south band one driven from the trunk at
    # the spine's foot. A hardened block goes by its centre.
    set array [array_extent $tile_master]
    lassign $array west_edge south_edge east_edge north_edge
    set spine_reach [trunk_um $spine_reach]
    set bounds [list [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}] \
                     [expr {([lindex $taps 1] + [lindex $taps 2]) / 2}]]
    set regions [dict create]
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [sink_location $iterm] x y
        }
        set band [expr {$y < [lindex $bounds 0] ? 0 : ($y < [lindex $bounds 1] ? 1 : 2)}]
        if {$y < $south_edge} {
            set region south
        } elseif {[[$inst getMaster] isBlock] || abs($x - $axis) <= $spine_reach} {
            set region tap_$band
        } elseif {$x < $axis} {
            set region west_$band
        } else {
            set region east_$band
        }
        dict lappend regions $region [list $iterm $x $y]
    }
    set foot_net [[[lindex $trunk [expr {[llength $points] - [llength $spine] - 1}]] findITerm Y] getNet]
    set region_nets {}
    set region_roots {}
    set region_lines {}
    set counts {}
    foreach region [lsort [dict keys $regions]] {
        set members [dict get $regions $region]
        lappend counts "$region [llength $members]"
        if {[string match tap_* $region]} {
            set net [lindex $tap_nets [string range $region 4 end]]
        } else {
            set sx 0.0
            set sy 0.0
            foreach member $members {
                set sx [expr {$sx + [lindex $member 1]}]
                set sy [expr {$sy + [lindex $member 2]}]
            }
            set cx [expr {$sx / [llength $members]}]
            set cy [expr {$sy / [llength $members]}]
            # a line of buffers from its feed on the spine to the root
            if {$region eq "south"} {
                set from $foot_net
                set start [list $axis $foot]
            } elseif {$margin_feed eq "root"} {
                if {![info exists margin_net]} {
                    set root_feed [[[lindex $trunk end] findITerm A] getNet]
                    set margin_root [trunk_buffer $buffer clktrunk_${clock}_sides $root_feed \
                                         [expr {$axis - $aside}] $root]
                    set margin_net [[$margin_root findITerm Y] getNet]
                    lappend region_lines $margin_root
                }
                set from $margin_net
                set start [list $axis $root]
            } else {
                set band [string index $region end]
                set from [lindex $tap_nets $band]
                set start [list $axis [lindex $taps $band]]
            }
            set line [trunk_line $region_buffer clkregion_${clock}_$region $from \
                          [trunk_points {*}$start $cx $cy $pitch]]
            set region_root [lindex $line end]
            set net [[$region_root findITerm Y] getNet]
            lappend region_nets $net
            lappend region_roots $region_root
            lappend region_lines {*}$line
        }
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
    }

    # Legal places, then the trunk stays as built
    set built [concat $trunk $south $middle $north $region_lines]
    detailed_placement
    foreach inst $built {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
        set net [[$inst findITerm Y] getNet]
        if {[lsearch -exact [concat $tap_nets $region_nets] $net] < 0} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
    set_dont_touch [get_nets [$port_net getName]]

    # The spine's nets on the trunk layer; the three branches of equal length
    set spine_nets {}
    foreach inst [lrange $trunk 1 end-1] {
        lappend spine_nets [[$inst findITerm Y] getNet]
    }
    set branch_nets {}
    foreach line [list $south $middle $north] {
        lappend branch_nets [[[lindex $line 0] findITerm A] getNet]
        lappend branch_nets [[[lindex $line 0] findITerm Y] getNet]
    }
    set names [lmap net [concat $spine_nets $branch_nets] { $net getName }]
    set_net_routing -layers $layer [get_nets $names]
    set_net_routing -match_length 1 [get_nets [lmap net $branch_nets { $net getName }]]

    puts [format "clock_trunk: %s: %d trunk buffers, root at %.2f um, taps at %s um, sinks: %s" \
              $clock [llength $trunk] [expr {$root / double([$block getDbUnitsPerMicron])}] \
              $tap_ys [join $counts ", "]]
    return [list $tap_nets $tap_buffers $built $region_nets $region_roots]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Arrivals of the tap outputs, the tiles' clock pins and the top's own
# registers, in ps. In a session with the slow and the fast corner, late
# arrivals are the slow corner's and early ones the fast corner's.
proc mean_of {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The last cell of each branch, south to north
proc trunk_taps {clock} {
    set block [ord::get_db_block]
    set taps {}
    foreach branch {s m n} {
        set last -1
        foreach inst [$block getInsts] {
            if {[regexp "^clkbranch_${clock}_${branch}_(\\d+)\$" [$inst getName] -> index] && $index > $last} {
                set last $index
                set tap $inst
            }
        }
        if {$last < 0} { error "clock_trunk: no branch $branch of $clock" }
        lappend taps $tap
    }
    return $taps
}

proc write_trunk_report {stage clock tap_buffers} {
    set block [ord::get_db_block]
    set lines {}
    set late_taps {}
    set early_taps {}
    foreach tap $tap_buffers {
        set pin [get_pins [$tap getName]/Y]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend late_taps $late
        lappend early_taps $early
        lappend lines [format "%-30s %.1f / %.1f" "tap_[$tap getName]_late_early_ps" $late $early]
    }
    lappend lines [format "%-30s %.1f" tap_spread_late_ps \
        [expr {[tcl::mathfunc::max {*}$late_taps] - [tcl::mathfunc::min {*}$late_taps]}]]
    lappend lines [format "%-30s %.1f" tap_spread_early_ps \
        [expr {[tcl::mathfunc::max {*}$early_taps] - [tcl::mathfunc::min {*}$early_taps]}]]

    set tiles_late {}
    set tiles_early {}
    set regs_late {}
    set regs_early {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne $clock} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match fakeram* [$master getName]]} continue
            lappend tiles_late  [get_property $pin arrival_max_rise]
            lappend tiles_early [get_property $pin arrival_min_rise]
        } else {
            lappend regs_late  [get_property $pin arrival_max_rise]
            lappend regs_early [get_property $pin arrival_min_rise]
        }
    }
    foreach {name values} [list tile_pins_late $tiles_late tile_pins_early $tiles_early \
                               registers_late $regs_late registers_early $regs_early] {
        if {![llength $values]} { error "clock_trunk: no $name on $clock" }
        lappend lines [format "%-30s %d: %.1f / %.1f / %.1f" ${name}_ps [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values]]
    }
    set channel [open $::env(REPORTS)/${stage}_trunk.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# ------------------------------------------------------------------------------
# Delay of a region's root
# ------------------------------------------------------------------------------

# Mean late arrival in ps at the registers of one clock behind a root
# (inside) and behind none of the roots (outside)
proc register_means {clock root roots} {
    set block [ord::get_db_block]
    set inside {}
    set outside {}
    set root_names [lmap each $roots { $each getName }]
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne $clock} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        # up the clock network to a root or the port
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set found ""
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} break
            set up [$driver getInst]
            if {[lsearch -exact $root_names [$up getName]] >= 0} { set found [$up getName]; break }
            set iterm [$up findITerm A]
            if {$iterm eq "NULL"} { set iterm [$up findITerm CLK] }
            if {$iterm eq "NULL"} break
        }
        if {$found eq [$root getName]} {
            lappend inside [get_property $pin arrival_max_rise]
        } elseif {$found eq ""} {
            lappend outside [get_property $pin arrival_max_rise]
        }
    }
    return [list [mean_of $inside] [mean_of $outside] [llength $inside] [llength $outside]]
}

# Buffers ahead of a region's root until its registers' mean arrival meets
# that of the clock's other registers within half a buffer's delay
proc delay_region {clock root roots buffer} {
    lassign [register_means $clock $root $roots] inside outside count others
    set stages 0
    set step 0.0
    while {$outside - $inside > $step / 2.0 && $stages < 16} {
        lassign [[$root findITerm A] getAvgXY] found x y
        set name [$root getName]_delay$stages
        set feed [[$root findITerm A] getNet]
        unset_dont_touch [get_cells [$root getName]]
        unset_dont_touch [get_nets [$feed getName]]
        set inserted [insert_buffer -buffer_cell $buffer -load_pins [get_pins [$root getName]/A] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name $name -net_name ${name}_net]
        set_dont_touch [get_nets [$feed getName]]
        set_dont_touch [get_cells [$root getName]]
        incr stages
        [[$root findITerm A] getNet] setSigType CLOCK
        estimate_parasitics -placement
        set before $inside
        lassign [register_means $clock $root $roots] inside outside
        set step [expr {$inside - $before}]
    }
    puts [format "clock_trunk: %d buffers ahead of %s: %d registers at %.1f ps, %d others at %.1f ps" \
              $stages [$root getName] $count $inside $others $outside]
    return $stages
}
