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

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

# Placement puts a clock gate near its enable logic, up to 183 um from the
# registers it clocks. The tree then starts each gated branch with a long
# wire, and at FF the archive registers behind such a gate were clocked
# 60 ps after the mean of the port registers. A gate farther than
# CTS_GATE_REACH from the centre of its registers is moved beside the
# register nearest that centre.
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(CTS_GATE_REACH) * $units}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set count 0
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] lx ly
        incr count
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
    }
    if {$count == 0} continue
    set cx [expr {$sum_x / double($count)}]
    set cy [expr {$sum_y / double($count)}]
    lassign [$inst getLocation] gx gy
    if {abs($gx - $cx) + abs($gy - $cy) <= $reach} continue

    # beside the register nearest that centre, which placement kept out of
    # the channel mouths
    set best 1e30
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] lx ly
        set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$distance < $best} {
            set best $distance
            set target [list $lx $ly]
        }
    }
    $inst setLocation {*}$target
    incr moved
}
if {$moved} {
    detailed_placement
    check_placement -verbose
}
puts "cts: $moved clock gates moved to their registers"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every clock cell is RVT, as the Vt plan asks. CTS_OPTIONS bounds the skew,
# which also holds the port registers near the mean arrival that the top is
# budgeted against. A tile's clock pin is a sink like a register's, balanced
# by the insertion delay of the tile's timing view.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_OPTIONS)
report_cts -out_file $::env(REPORTS)/cts.rpt

# ------------------------------------------------------------------------------
# Macro clock drivers
# ------------------------------------------------------------------------------

# Each detached clock pin gets a buffer of its own beside the pin, driven from
# the net above the leaf buffer of the nearest register on its clock net, so
# that the pin sits one buffer below the same branch as that register.
# Joined to the register's leaf net instead, one BUFx4 drove two SRAMs and
# twelve flops at 161 ps of slew at TT (top_signoff_02).
foreach entry $detached {
    lassign $entry iterm net registers
    set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach name $registers {
        set register [$block findInst $name]
        if {[string match ICG* [[$register getMaster] getName]]} continue
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set branch $leaf
    foreach load [$leaf getITerms] {
        if {[$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set branch [[[$load getInst] findITerm A] getNet]
        }
    }

    set name [string map {\\ "" [ "" ] "" . _} [$macro getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set driven [odb::dbNet_create $block clknet_macro_$name]
    $driven setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $driven
    $iterm connect $driven

    # beside the pin, on the channel side of the macro's keep-out
    set box [$macro getBBox]
    set offset [expr {round(($::env(MACRO_HALO) + 0.5) * $units)}]
    if {$x <= [$box xMin] + ([$box xMax] - [$box xMin]) / 2} {
        set bx [expr {[$box xMin] - $offset - [[$buffer getMaster] getWidth]}]
    } else {
        set bx [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s driven by %s from %s, %.1f um from %s" [$macro getName] \
              [[$iterm getMTerm] getName] [$buffer getName] [$branch getName] \
              [expr {$best / double($units)}] [$nearest getName]]
}

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock balance at the crossings
# ------------------------------------------------------------------------------

# The second clock's tree is short, so its registers were clocked about
# 450 ps before those of clk at SS, and every crossing from it took a chain
# of hold buffers (top_signoff_02). A chain of buffers at its root delays the
# whole tree until its crossing registers meet the mean arrival of the
# registers that they exchange data with.
proc crossing_arrivals {reference delayed} {
    set block [ord::get_db_block]
    set own   {}
    set other {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne $delayed} continue
        set cell [get_cells -of_objects $pin]
        set crossed 0
        set far [concat [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only] \
                        [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only]]
        foreach end $far {
            if {[get_property $end is_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock==1"]
            if {![llength $clock_pin]} continue
            set far_clocks [get_property $clock_pin clocks]
            if {![llength $far_clocks] || [get_property [lindex $far_clocks 0] name] ne $reference} continue
            dict set other [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
            set crossed 1
        }
        if {$crossed} { dict set own [get_full_name $pin] [get_property $pin arrival_max_rise] }
    }
    set mean_own   [expr {[tcl::mathop::+ {*}[dict values $own]] / double([dict size $own])}]
    set mean_other [expr {[tcl::mathop::+ {*}[dict values $other]] / double([dict size $other])}]
    return [list $mean_own $mean_other [dict size $own] [dict size $other]]
}

if {[info exists ::env(CTS_BALANCE_CLOCKS)] && $::env(CTS_BALANCE_CLOCKS) ne ""} {
    lassign $::env(CTS_BALANCE_CLOCKS) reference delayed
    lassign [crossing_arrivals $reference $delayed] own other own_count other_count
    puts [format "cts: %d %s registers cross to %d %s registers, at %.1f and %.1f ps" \
              $own_count $delayed $other_count $reference $own $other]
    set stages 0
    set step 0
    while {$other - $own > $step / 2.0 && $stages < 64} {
        set port_net [[[$block findBTerm $delayed] getNet] getName]
        insert_buffer -net $port_net -buffer_cell $::env(CTS_DELAY_BUFFER) \
            -buffer_name clkdelay_${stages}_$delayed -net_name clkdelay_net_${stages}_$delayed
        # the tool adds a number to the names, so the buffer is found by the port
        set delay_buffer [[lindex [[[$block findBTerm $delayed] getNet] getITerms] 0] getInst]
        foreach iterm [$delay_buffer getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} { [$iterm getNet] setSigType CLOCK }
        }
        incr stages
        estimate_parasitics -placement
        set before $own
        lassign [crossing_arrivals $reference $delayed] own other
        set step [expr {$own - $before}]
    }
    puts [format "cts: %d delay buffers at the root of %s, crossings at %.1f and %.1f ps" \
              $stages $delayed $own $other]
}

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
