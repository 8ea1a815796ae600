# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock per chain
# ==============================================================================

# Sourced by place.tcl after global placement. SCAN_CHAINS lists each clock
# port with the chain numbers that its flops fill.

set db [ord::get_db]

# the clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Scan flops by clock, in serpentine order over rows of the die
# ------------------------------------------------------------------------------

set band [expr {[ord::microns_to_dbu $::env(SCAN_BAND)]}]
array unset flops
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops($clock) [list $row $key $inst]
}

foreach clock [array names flops] {
    if {![dict exists $::env(SCAN_CHAINS) $clock]} {
        error "scan_stitch: [llength $flops($clock)] flops on clock '$clock', which has no chains"
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Each chain is a run of neighbours: SI of each flop takes QN of the one
# before, so the chain inverts at every stage. Chains stay within one clock.
dict for {clock chains} $::env(SCAN_CHAINS) {
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {
        lindex $entry 2
    }]

    # A synchronizer's first stage must feed its second stage alone, so it
    # goes straight before that stage and never ends a chain.
    if {[info exists ::env(SCAN_SYNC_STAGES)] && $::env(SCAN_SYNC_STAGES) ne ""} {
        lassign $::env(SCAN_SYNC_STAGES) first_stage second_stage
        foreach flop $ordered {
            set name [$flop getName]
            if {![string match "*.$first_stage*" $name]} continue
            set partner [$block findInst [string map [list ".$first_stage" ".$second_stage"] $name]]
            if {$partner eq "NULL"} {
                error "scan_stitch: $name has no second stage"
            }
            set ordered [lsearch -all -inline -not -exact $ordered $flop]
            set ordered [linsert $ordered [lsearch -exact $ordered $partner] $flop]
        }
    }
    set count [llength $ordered]
    set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    set first 0
    foreach chain $chains {
        set members [lrange $ordered $first [expr {$first + $per_chain - 1}]]
        incr first $per_chain

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $members {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
        puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
    }
}
