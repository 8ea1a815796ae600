# ==============================================================================
# clock_gate_split.tcl
# Copies of a clock gate for each cluster of its registers
# ==============================================================================

# Sourced by cts.tcl. A gate whose registers spread over a wide area needs a
# deep tree of its own behind it, which the rest of the clock has to wait
# for. Such a gate's registers are split in halves across the longer side of
# their extent until each part fits within the reach; every part but the
# first gets a copy of the gate, on the same clock, enable and test enable,
# beside the register nearest the part's centre. A copy joins the fence
# group of its gate.

proc gate_parts {sinks reach} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign $sink iterm x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $reach || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]] $reach] \
                   [gate_parts [lrange $sorted $half end] $reach]]
}

# Returns the number of copies made
proc split_clock_gates {pattern reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set copies 0
    set split 0
    foreach gate $gates {
        set out [[$gate findITerm GCLK] getNet]
        if {$out eq "NULL"} continue
        set sinks {}
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {![llength $sinks]} continue
        set parts [gate_parts $sinks $reach]
        if {[llength $parts] < 2} continue
        incr split
        set group [$gate getGroup]
        set master [$gate getMaster]
        set number 0
        foreach part [lrange $parts 1 end] {
            incr number
            set name [$gate getName]_part$number
            set copy [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {$pin eq "GCLK"} {
                    [$copy findITerm $pin] connect $net
                } elseif {[$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            # beside the register nearest the part's centre
            set cx 0.0
            set cy 0.0
            foreach sink $part {
                lassign $sink iterm x y
                set cx [expr {$cx + $x}]
                set cy [expr {$cy + $y}]
            }
            set cx [expr {$cx / [llength $part]}]
            set cy [expr {$cy / [llength $part]}]
            set best 1e30
            foreach sink $part {
                lassign $sink iterm x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set place [list $x $y]
                }
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation {*}$place
            $copy setPlacementStatus PLACED
            if {$group ne "NULL"} { $group addInst $copy }
            incr copies
        }
        # the gate itself beside its own part
        set part [lindex $parts 0]
        set cx 0.0
        set cy 0.0
        foreach sink $part {
            lassign $sink iterm x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set cx [expr {$cx / [llength $part]}]
        set cy [expr {$cy / [llength $part]}]
        set best 1e30
        foreach sink $part {
            lassign $sink iterm x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best $distance
                set place [list $x $y]
            }
        }
        $gate setLocation {*}$place
    }
    puts "clock_gate_split: $split of [llength $gates] gates split, $copies copies, reach $reach_um um"
    return $copies
}

# Placement pads the archive fences' cells, so legalizing can leave a copy
# far from its registers, behind a long wire that breaks the clock slew.
# Such a copy's registers go back to their gate and the copy is removed.
proc merge_far_copies {reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set merged 0
    foreach copy [$block getInsts] {
        if {![regexp {^(.*)_part[0-9]+$} [$copy getName] -> gate_name]} continue
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} continue
        set net [[$copy findITerm GCLK] getNet]
        set loads {}
        set cx 0.0
        set cy 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
            lappend loads $iterm
        }
        if {![llength $loads]} continue
        set cx [expr {$cx / [llength $loads]}]
        set cy [expr {$cy / [llength $loads]}]
        lassign [$copy getLocation] x y
        if {abs($x - $cx) + abs($y - $cy) <= $reach} continue
        set gate_net [[$gate findITerm GCLK] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gate_net
        }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        incr merged
    }
    puts "clock_gate_split: $merged copies merged back, placed over $reach_um um from their registers"
    return $merged
}
