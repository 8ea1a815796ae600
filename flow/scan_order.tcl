# ==============================================================================
# scan_order.tcl
# Scan chains restitched in clock tree order
# ==============================================================================

namespace eval scan_order {
    variable own
    variable children
    variable span
}

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

# net driver as {iterm object} or {bterm object}
proc scan_order::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list bterm $bterm] }
    }
    return {}
}

proc scan_order::loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc scan_order::is_latch {inst} {
    return [string match DLL* [[$inst getMaster] getName]]
}

# flops of a chain from scan_in, and the cells on each of its links
proc scan_order::trace {chain} {
    set block [ord::get_db_block]
    set port  [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "scan_order: no port scan_out\[$chain\]" }
    set net   [$port getNet]
    set flops {}
    set links {}
    set cells {}
    set steps [llength [$block getInsts]]
    while {[incr steps -1] > 0} {
        if {$net eq "NULL"} { error "scan_order: chain $chain is open" }
        lassign [driver $net] kind driver
        if {$kind eq ""} { error "scan_order: chain $chain breaks at net [$net getName]" }
        if {$kind eq "bterm"} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                error "scan_order: chain $chain starts at [$driver getName]"
            }
            lappend links [lreverse $cells]
            return [list [lreverse $flops] [lreverse $links]]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
            lappend links [lreverse $cells]
            set cells {}
            set net [[$inst findITerm SI] getNet]
        } elseif {[is_latch $inst]} {
            lappend cells $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend cells $inst
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_order: chain $chain runs into [$inst getName] ($master)"
        }
    }
    error "scan_order: chain $chain does not reach scan_in"
}

# chain number to clock port
proc scan_order::chains {} {
    set chains {}
    dict for {clock numbers} $::env(SCAN_CHAINS) {
        foreach number $numbers { dict set chains $number $clock }
    }
    return $chains
}

# ------------------------------------------------------------------------------
# Link figures
# ------------------------------------------------------------------------------

# worst hold slack of both corners
proc scan_order::hold_slack {iterm} {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {![string is double -strict $slack]} { return 1e30 }
    return $slack
}

# flop to flop links of the chains
proc scan_order::figures {numbers margin} {
    set figures [dict create links 0 inside 0 between 0 between_met 0 latched 0 \
                     latched_inside 0 under_margin 0 negative 0 worst 1e30 latch_worst 1e30 \
                     buffered 0 hold_buffers 0 length_um 0.0]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach chain $numbers {
        lassign [trace $chain] flops links
        set previous ""
        foreach flop $flops cells [lrange $links 0 end-1] {
            if {$previous eq ""} {
                set previous $flop
                continue
            }
            dict incr figures links
            set slack [hold_slack [$flop findITerm SI]]
            set inside [expr {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]}]
            set latch ""
            foreach cell $cells {
                if {[is_latch $cell]} { set latch $cell }
            }

            if {$inside} {
                dict incr figures inside
            } else {
                dict incr figures between
                if {$slack >= $margin && $latch eq ""} { dict incr figures between_met }
            }
            if {$latch ne ""} {
                dict incr figures latched
                if {$inside} { dict incr figures latched_inside }
                set latch_slack [hold_slack [$latch findITerm D]]
                dict set figures latch_worst [expr {min([dict get $figures latch_worst], $latch_slack)}]
            }
            if {$slack < $margin} { dict incr figures under_margin }
            if {$slack < 0} { dict incr figures negative }
            dict set figures worst [expr {min([dict get $figures worst], $slack)}]

            set count [llength [lsearch -all -regexp [lmap cell $cells { $cell getName }] {^hold\d+$}]]
            if {$count} { dict incr figures buffered }
            dict incr figures hold_buffers $count

            lassign [$previous getLocation] ax ay
            lassign [$flop getLocation] bx by
            dict set figures length_um [expr {[dict get $figures length_um] +
                                              (abs($ax - $bx) + abs($ay - $by)) / $units}]
            set previous $flop
        }
    }
    return $figures
}

proc scan_order::value {value} {
    if {[string is integer -strict $value]} { return $value }
    if {$value >= 1e29} { return - }
    return [format %.1f $value]
}

# ------------------------------------------------------------------------------
# Clock tree order
# ------------------------------------------------------------------------------

proc scan_order::distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# count, centre and box of some flops
proc scan_order::extent {flops} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [llength $flops] \
                 [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] \
                 [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# scan flops and subnets below a clock net
proc scan_order::grow {net scan} {
    variable own
    variable children
    variable span
    set id [$net getId]
    set own($id) {}
    set children($id) {}
    set below {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $scan $inst]} {
            lappend own($id) $inst
            lappend below $inst
            continue
        }
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set subnet [$output getNet]
            if {$subnet eq "NULL" || [info exists own([$subnet getId])]} continue
            set flops [grow $subnet $scan]
            if {[llength $flops]} {
                lappend children($id) $subnet
                lappend below {*}$flops
            }
        }
    }
    if {[llength $below]} { set span($id) [extent $below] }
    if {[llength $own($id)]} { set span(own$id) [extent $own($id)] }
    return $below
}

# nearest neighbour path through flops from x, y
proc scan_order::nearest_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 1e30
        set index 0
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            set gap [distance $x $y $fx $fy]
            if {$gap < $best} {
                set best $gap
                set chosen $index
            }
            incr index
        }
        set flop  [lindex $flops $chosen]
        set flops [lreplace $flops $chosen $chosen]
        lappend path $flop
        lassign [$flop getLocation] x y
    }
    return $path
}

# path from x, y shortened by reversals
proc scan_order::untangle {path x y} {
    set points [list [list $x $y]]
    foreach flop $path { lappend points [$flop getLocation] }
    set count [llength $points]
    for {set pass 0} {$pass < 8} {incr pass} {
        set gained 0
        for {set i 1} {$i < $count - 1} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $points $j] cx cy
                set old [distance $ax $ay $bx $by]
                set new [distance $ax $ay $cx $cy]
                if {$j + 1 < $count} {
                    lassign [lindex $points [expr {$j + 1}]] dx dy
                    set old [expr {$old + [distance $cx $cy $dx $dy]}]
                    set new [expr {$new + [distance $bx $by $dx $dy]}]
                }
                if {$new >= $old} continue
                set points [concat [lrange $points 0 [expr {$i - 1}]] \
                                   [lreverse [lrange $points $i $j]] \
                                   [lrange $points [expr {$j + 1}] end]]
                set path   [concat [lrange $path 0 [expr {$i - 2}]] \
                                   [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] \
                                   [lrange $path $j end]]
                lassign [lindex $points $i] bx by
                set gained 1
            }
        }
        if {!$gained} break
    }
    return $path
}

# leaf groups depth first, nearest subtree first
proc scan_order::walk {net x y} {
    variable own
    variable children
    variable span
    set id [$net getId]
    set items {}
    if {[llength $own($id)]} { lappend items [list own$id] }
    foreach child $children($id) { lappend items [list [$child getId] $child] }

    set groups {}
    while {[llength $items]} {
        set best {1e30 1e30}
        set index 0
        foreach item $items {
            lassign $span([lindex $item 0]) count cx cy xmin ymin xmax ymax
            set box    [expr {max(0, $xmin - $x, $x - $xmax) + max(0, $ymin - $y, $y - $ymax)}]
            set centre [distance $x $y $cx $cy]
            if {$box < [lindex $best 0] || ($box == [lindex $best 0] && $centre < [lindex $best 1])} {
                set best [list $box $centre]
                set chosen $index
            }
            incr index
        }
        lassign [lindex $items $chosen] key subnet
        set items [lreplace $items $chosen $chosen]
        if {$subnet eq ""} {
            set path [untangle [nearest_path $own($id) $x $y] $x $y]
            lappend groups $path
            lassign [[lindex $path end] getLocation] x y
        } else {
            lassign [walk $subnet $x $y] subgroups x y
            lappend groups {*}$subgroups
        }
    }
    return [list $groups $x $y]
}

# chains of one clock in tree order
proc scan_order::order {clock flops lengths} {
    variable own
    variable children
    variable span
    array unset own
    array unset children
    array unset span
    set block [ord::get_db_block]
    set scan  [dict create]
    foreach flop $flops { dict set scan $flop 1 }

    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "scan_order: no clock port $clock" }
    set reached [grow [$port getNet] $scan]
    if {[llength $reached] != [llength $flops]} {
        error "scan_order: $clock reaches [llength $reached] of the [llength $flops] flops of its chains"
    }

    # from the clock's first scan input
    set first_chain [lindex [dict get $::env(SCAN_CHAINS) $clock] 0]
    lassign [[$block findBTerm "scan_in\[$first_chain\]"] getFirstPinLocation] found x y
    lassign [walk [$port getNet] $x $y] groups
    set ordered [concat {*}$groups]

    # A synchronizer's first stage must feed its second stage alone, so it
    # goes straight before that stage.
    set pairs {}
    if {[info exists ::env(SCAN_SYNC_STAGES)] && $::env(SCAN_SYNC_STAGES) ne ""} {
        lassign $::env(SCAN_SYNC_STAGES) first_stage second_stage
        foreach flop $ordered {
            set name [$flop getName]
            if {![string match "*.$first_stage*" $name]} continue
            set partner [$block findInst [string map [list ".$first_stage" ".$second_stage"] $name]]
            if {$partner eq "NULL" || ![dict exists $scan $partner]} {
                error "scan_order: $name has no second stage on its chains"
            }
            set ordered [lsearch -all -inline -not -exact $ordered $flop]
            set ordered [linsert $ordered [lsearch -exact $ordered $partner] $flop]
            dict set pairs $flop $partner
        }
    }

    # Cut. Where a cut falls inside a pair, the first flop after the pair
    # moves ahead of it, so every chain keeps its length.
    set stages [concat [dict keys $pairs] [dict values $pairs]]
    set chains {}
    set first  0
    foreach length $lengths {
        set last [expr {$first + $length - 1}]
        if {[dict exists $pairs [lindex $ordered $last]]} {
            set next [expr {$last + 2}]
            while {$next < [llength $ordered] && [lindex $ordered $next] in $stages} { incr next }
            if {$next >= [llength $ordered]} {
                error "scan_order: a chain of $clock ends on [[lindex $ordered $last] getName]"
            }
            set moved   [lindex $ordered $next]
            set ordered [linsert [lreplace $ordered $next $next] $last $moved]
        }
        lappend chains [lrange $ordered $first $last]
        set first [expr {$last + 1}]
    }
    return [list $chains $pairs]
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# scan_out, or the input of the buffers that serve it alone
proc scan_order::tail {chain} {
    set block  [ord::get_db_block]
    set attach [$block findBTerm "scan_out\[$chain\]"]
    set net    [$attach getNet]
    while {1} {
        lassign [driver $net] kind driver
        if {$kind ne "iterm" || [loads $net] != 1} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
        set attach [$inst findITerm A]
        set net    [$attach getNet]
    }
    return $attach
}

# old link cells left driving nothing
proc scan_order::sweep {cells} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $cells {
            set output NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {$output ne "NULL" && [loads $output]} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
        set cells $kept
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Lock-up latches
# ------------------------------------------------------------------------------

# DLLx1 is transparent while its clock is low. Clocked by the launching
# flop's leaf net, it holds the old bit through the high phase, so the
# capturing flop may be clocked late without a hold buffer and the chain
# keeps its length. The flow's dont_use list binds only repair.
proc scan_order::lockup {launch capture index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    while {[$block findInst scan_lockup_$index] ne "NULL"} { incr index }
    set latch  [odb::dbInst_create $block $master scan_lockup_$index]
    set output [odb::dbNet_create $block scan_lockup_${index}_q]
    set scan_input [$capture findITerm SI]
    $scan_input disconnect
    [$latch findITerm D]   connect [[$launch findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q]   connect $output
    $scan_input connect $output

    lassign [$launch getLocation] x y
    $latch setOrient [$launch getOrient]
    $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    return $index
}

# ------------------------------------------------------------------------------
# Order on the built tree
# ------------------------------------------------------------------------------

# Needs the timer on the built tree with placement parasitics. Links that
# keep less than margin ps of hold slack take a lock-up latch.
proc order_scan_chains {stage margin} {
    set chains [scan_order::chains]
    set before [scan_order::figures [dict keys $chains] $margin]

    # chains as stitched
    set traced {}
    set old_cells {}
    dict for {chain clock} $chains {
        lassign [scan_order::trace $chain] flops links
        dict set traced $chain $flops
        foreach cells $links { lappend old_cells {*}$cells }
    }

    # new order by clock
    set ordered {}
    set pairs {}
    dict for {clock numbers} $::env(SCAN_CHAINS) {
        set flops   [concat {*}[lmap chain $numbers { dict get $traced $chain }]]
        set lengths [lmap chain $numbers { llength [dict get $traced $chain] }]
        lassign [scan_order::order $clock $flops $lengths] cut clock_pairs
        foreach chain $numbers flops $cut { dict set ordered $chain $flops }
        set pairs [dict merge $pairs $clock_pairs]
    }

    # chain ends
    set heads {}
    set tails {}
    dict for {chain flops} $traced {
        dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
        dict set tails $chain [scan_order::tail $chain]
    }

    # restitch
    dict for {chain flops} $traced {
        foreach flop $flops { [$flop findITerm SI] disconnect }
    }
    dict for {chain flops} $ordered {
        set previous [dict get $heads $chain]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set attach [dict get $tails $chain]
        $attach disconnect
        $attach connect $previous
    }
    set removed [scan_order::sweep $old_cells]

    estimate_parasitics -placement
    set reordered [scan_order::figures [dict keys $chains] $margin]

    # Latches load the leaf nets and legalization moves flops, which can take
    # a few more links under the margin, so the check is repeated.
    set index    0
    set by_chain {}
    set placed   {}
    for {set round 0} {$round < 4} {incr round} {
        set short {}
        set held  0
        dict for {chain flops} $ordered {
            set previous ""
            foreach flop $flops {
                set scan_input [$flop findITerm SI]
                if {$previous ne "" && [set slack [scan_order::hold_slack $scan_input]] < $margin} {
                    lassign [scan_order::driver [$scan_input getNet]] kind driver
                    if {[dict exists $pairs $previous]} {
                        incr held
                    } elseif {![scan_order::is_latch [$driver getInst]]} {
                        lappend short [list $chain $previous $flop $slack]
                    }
                }
                set previous $flop
            }
        }
        if {![llength $short]} break
        foreach link $short {
            lassign $link chain launch capture slack
            set index [scan_order::lockup $launch $capture $index]
            lappend placed [format "scan_lockup_%-5d %7.1f  %s -> %s" $index $slack \
                                [$launch getName] [$capture getName]]
            incr index
            dict incr by_chain $chain
        }
        detailed_placement
        estimate_parasitics -placement
    }
    set after [scan_order::figures [dict keys $chains] $margin]

    # report
    set lines {}
    dict for {chain flops} $ordered {
        set groups 1
        set previous ""
        foreach flop $flops {
            set net [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $net ne $previous} { incr groups }
            set previous $net
        }
        set latches [expr {[dict exists $by_chain $chain] ? [dict get $by_chain $chain] : 0}]
        lappend lines [format "scan_order: chain %d on %s, %d flops, %d groups, %d latches" \
                           $chain [dict get $chains $chain] [llength $flops] $groups $latches]
    }
    lappend lines [format "scan_order: %-26s %10s %10s %10s" "margin $margin ps" stitched reordered latched]
    foreach {key label} {
        links          links
        inside         links_inside_group
        between        links_between_groups
        between_met    links_between_met
        latched        links_latched
        latched_inside links_latched_inside_group
        under_margin   links_under_margin
        negative       links_under_0
        worst          hold_worst_ps
        latch_worst    latch_hold_worst_ps
        length_um      chain_length_um
    } {
        set values [lmap column [list $before $reordered $after] {
            scan_order::value [dict get $column $key]
        }]
        lappend lines [format "scan_order: %-26s %10s %10s %10s" $label {*}$values]
    }
    lappend lines [format "scan_order: %-26s %10d" latches_added [llength $placed]]
    lappend lines [format "scan_order: %-26s %10d" synchronizer_links_short $held]
    lappend lines [format "scan_order: %-26s %10d" old_link_cells_removed $removed]
    puts [join $lines "\n"]

    set channel [open $::env(REPORTS)/${stage}_scan_order.txt w]
    puts $channel [join [lmap line $lines { string range $line 12 end }] "\n"]
    if {[llength $placed]} {
        puts $channel "\nlatch              slack ps  launch -> capture"
        puts $channel [join $placed "\n"]
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Check on extracted wires
# ------------------------------------------------------------------------------

# scan links on extracted parasitics
proc check_scan_links {stage margin} {
    set chains  [scan_order::chains]
    set figures [scan_order::figures [dict keys $chains] $margin]

    set lines {}
    dict for {chain clock} $chains {
        set flops [lindex [scan_order::trace $chain] 0]
        lappend lines [format "scan_order: chain %d on %s, %d flops" $chain $clock [llength $flops]]
    }
    lappend lines [format "scan_order: %-26s %10s" "margin $margin ps" $stage]
    foreach {key label} {
        links          links
        inside         links_inside_group
        between        links_between_groups
        latched        links_latched
        under_margin   links_under_margin
        negative       links_under_0
        worst          hold_worst_ps
        latch_worst    latch_hold_worst_ps
        buffered       links_with_hold_buffers
        hold_buffers   hold_buffers_on_links
    } {
        lappend lines [format "scan_order: %-26s %10s" $label [scan_order::value [dict get $figures $key]]]
    }
    puts [join $lines "\n"]

    set channel [open $::env(REPORTS)/${stage}_scan_links.txt w]
    puts $channel [join [lmap line $lines { string range $line 12 end }] "\n"]
    close $channel
}
