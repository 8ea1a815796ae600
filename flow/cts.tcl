# ==============================================================================
# cts.tcl
# Clock tree, port budgets on the tree, repair
# ==============================================================================

source flow/read_corners.tcl
source flow/stage_procs.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, while the trunk runs on M5 at
# 19, so the stock value builds a deeper tree than the wires need.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Placement buffers no port under case analysis, which leaves scan_en driving
# flops straight from its pin. One buffer at the port takes the whole tree.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads [$scan_net getITerms]
if {[llength $scan_loads] != 1 ||
    ![string match BUF* [[[[lindex $scan_loads 0] getInst] getMaster] getName]]} {
    insert_buffer -net scan_en -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name scan_en_port_buffer -net_name scan_en_buffered
}

# ------------------------------------------------------------------------------
# Macro clock pins kept off the tree builder
# ------------------------------------------------------------------------------

# The builder puts SRAMs on one macro tree with the hardened blocks, which
# clocks them far from the registers around them. Their clock pins are taken
# off here and hung on the register tree below, each beside the nearest
# register of its own clock net.
set detached {}
set register_tree_pins [expr {[info exists ::env(CTS_REGISTER_TREE_PINS)] ? $::env(CTS_REGISTER_TREE_PINS) : ""}]
foreach master_pin $register_tree_pins {
    lassign [split $master_pin /] master_name pin_name
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set registers {}
        foreach load [$net getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load_master isSequential] && ![$load_master isBlock]} {
                lappend registers [[$load getInst] getName]
            }
        }
        lappend detached [list $iterm $net $registers]
        $iterm disconnect
    }
}

# Hardened blocks bring their own tree, so their clock pins are taken off too
# and tapped from the built tree that much earlier than the registers.
set early {}
set block_clock_pins [expr {[info exists ::env(CTS_BLOCK_CLOCK_PINS)] ? $::env(CTS_BLOCK_CLOCK_PINS) : ""}]
foreach master_pin $block_clock_pins {
    lassign [split $master_pin /] master_name pin_name
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set iterm [$inst findITerm $pin_name]
        lappend early [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every clock cell is RVT, as the Vt plan asks. CTS_OPTIONS bounds the skew,
# which also holds the port registers near the mean arrival that the top is
# budgeted against.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_OPTIONS)
report_cts -out_file $::env(REPORTS)/cts.rpt

foreach entry $detached {
    lassign $entry iterm net registers
    lassign [$iterm getAvgXY] found x y
    set nearest $net
    set best 1e30
    foreach name $registers {
        set register [$block findInst $name]
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest [[$register findITerm CLK] getNet]
        }
    }
    $iterm connect $nearest
    puts [format "cts: %s/%s on %s, %.1f um from its register" [[$iterm getInst] getName] \
              [[$iterm getMTerm] getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Block clock pins on the built tree
# ------------------------------------------------------------------------------

# Slow-corner insertion delay of a block's clock pin from its timing view,
# taken at the slew given.
proc view_insertion {master_name pin_name slew} {
    foreach path $::env(MACRO_LIBS_SS) {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set start [string first "cell ($master_name)" $text]
        if {$start < 0} { set start [string first "cell (\"$master_name\")" $text] }
        if {$start < 0} continue
        set start [string first "pin(\"$pin_name\")" $text $start]
        set arc [string first "max_clock_tree_path" $text $start]
        if {$start < 0 || $arc < 0} continue
        regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        set pattern "lu_table_template\\($template\\)"
        append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
        regexp $pattern $text -> index
        set index  [split $index ,]
        set values [split $values ,]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    error "no max_clock_tree_path for $master_name/$pin_name in MACRO_LIBS_SS"
}

if {[llength $early]} {
    estimate_parasitics -placement
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # mean late arrival at the registers
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock==1"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

    # Taps are the nets of the buffer tree grown from the pin's own clock net,
    # never those behind a clock gate.
    proc tree_taps {net} {
        set taps {}
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || ![string match BUF* $master]} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                    lassign [$output getAvgXY] found x y
                    lappend taps [list [$output getNet] [get_property $pin arrival_max_rise] $x $y]
                    lappend pending [$output getNet]
                }
            }
        }
        return $taps
    }

    # Each pin takes the tap within 80 um that comes closest to its target
    # arrival, with about 1 ps counted for every 4 um of wire to it.
    foreach entry $early {
        lassign $entry iterm original
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set insertion [view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] 40]
        set target [expr {$register_mean - $insertion}]
        lassign [$iterm getAvgXY] found x y
        set best 1e30
        foreach tap [tree_taps $original] {
            lassign $tap net arrival tx ty
            set distance [expr {(abs($tx - $x) + abs($ty - $y)) / $units}]
            set cost [expr {abs($arrival + $distance / 4.0 - $target) + ($distance > 80 ? 1e6 + $distance : 0)}]
            if {$cost < $best} {
                set best $cost
                set chosen [list $net $arrival $distance]
            }
        }
        lassign $chosen net arrival distance
        $iterm connect $net
        puts [format "cts: %s on %s, insertion %.1f ps, tap at %.1f ps for %.1f ps, %.1f um away" \
                  $name [$net getName] $insertion $arrival $target $distance]
    }
}

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_hold_rvt $::env(HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_summary cts

write_db      $::env(RESULTS)/5_cts.odb
write_def     $::env(RESULTS)/5_cts.def
write_verilog $::env(RESULTS)/5_cts.v

write_port_skew cts {scan_en test_mode}
