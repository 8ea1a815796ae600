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
# Clock gates split by the extent of their registers
# ------------------------------------------------------------------------------

if {[info exists ::env(CTS_GATE_SPLIT_REACH)] && $::env(CTS_GATE_SPLIT_REACH) ne ""} {
    source flow/clock_gate_split.tcl
    if {[split_clock_gates ICG* $::env(CTS_GATE_SPLIT_REACH)]} {
        detailed_placement
        if {[merge_far_copies $::env(CTS_GATE_SPLIT_REACH)]} { detailed_placement }
        check_placement -verbose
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
set trunk_built {}
if {[info exists ::env(CTS_TRUNK_ROOT_Y)] && $::env(CTS_TRUNK_ROOT_Y) ne ""} {
    source flow/clock_trunk.tcl
    lassign [build_clock_trunk clk $::env(TILE_MASTER) $::env(CTS_TRUNK_ROOT_Y) \
                 $::env(CTS_TRUNK_TAPS) $::env(CTS_TRUNK_PITCH) $::env(CTS_TRUNK_BUFFER) \
                 $::env(CTS_TRUNK_LAYER) $::env(CTS_ROOT_BUFFER) $::env(CTS_MARGIN_FEED) \
                 $::env(CTS_SPINE_REACH)] \
        tap_nets tap_buffers trunk_built region_nets region_roots

    # The builder resizes the cells of earlier trees from every library, so
    # only RVT stays usable until the last tree stands.
    set fast_cells [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
    set_dont_use $fast_cells

    # Trees below the taps and the regions' roots only. A net behind a clock
    # gate gets a tree only if it is named, and a tree is balanced by the
    # time behind its gates and roots only once their own trees stand, so
    # the gated nets go first, then the regions, then the taps.
    set gated {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { lappend gated [$net getName] }
    }
    puts "cts: [llength $gated] gated nets, then [llength $region_nets] regions, then the taps"
    set roots [lmap net $tap_nets { $net getName }]
    foreach clock $::env(CTS_OTHER_CLOCKS) {
        lappend roots [[[$block findBTerm $clock] getNet] getName]
    }
    # Clusters spanning less than CTS_CLUSTER_SPAN put each leaf buffer near
    # its registers, also where the fences of the margin strips leave it no
    # room among them.
    foreach nets [list $gated [lmap net $region_nets { $net getName }] $roots] {
        clock_tree_synthesis -clk_nets [get_nets $nets] -root_buf $::env(CTS_ROOT_BUFFER) \
            -buf_list $::env(CTS_BUFFERS) -sink_clustering_max_diameter $::env(CTS_CLUSTER_SPAN) \
            {*}$::env(CTS_OPTIONS)
    }
    unset_dont_use $fast_cells
    set_dont_use $::flow_dont_use

    # region delays
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
    foreach root $region_roots {
        delay_region clk $root $region_roots $::env(CTS_ROOT_BUFFER)
    }
} else {
    clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
        {*}$::env(CTS_OPTIONS)
}
report_cts -out_file $::env(REPORTS)/cts.rpt

# ------------------------------------------------------------------------------
# Macro clock drivers
# ------------------------------------------------------------------------------

# Each detached clock pin gets a buffer of its own beside the pin, driven
# from the net above the leaf buffer of the nearest register on its clock
# net. Where CTS_MACRO_LEAD_PS is set, the buffer is driven from higher up
# the tree until the macro is clocked that much before the register, so that
# its hold of about 50 ps is met by the clock rather than by buffers. Joined
# to the register's leaf net instead, one BUFx4 drove two SRAMs and twelve
# flops at 161 ps of slew at TT (top_signoff_02).

# the net above a tree buffer's output, or the net itself at the tree's top
proc parent_net {net} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
            return [[[$load getInst] findITerm A] getNet]
        }
    }
    return $net
}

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
    set branch [parent_net [[$nearest findITerm CLK] getNet]]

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

    # up the tree until the macro leads its register by CTS_MACRO_LEAD_PS
    # at the slow corner, where the timer stands already
    set lead 0.0
    if {[info exists ::env(CTS_MACRO_LEAD_PS)] && $::env(CTS_MACRO_LEAD_PS) ne ""} {
        set register_pin [get_pins [$nearest getName]/CLK]
        set macro_pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        estimate_parasitics -placement
        set lead [expr {[get_property $register_pin arrival_max_rise] - [get_property $macro_pin arrival_max_rise]}]
        while {$lead < $::env(CTS_MACRO_LEAD_PS)} {
            set up [parent_net $branch]
            if {$up eq $branch} break
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $up
            set branch $up
            estimate_parasitics -placement
            set lead [expr {[get_property $register_pin arrival_max_rise] - [get_property $macro_pin arrival_max_rise]}]
        }
    }
    puts [format "cts: %s/%s driven by %s from %s, %.1f um from %s, %.1f ps ahead of it" [$macro getName] \
              [[$iterm getMTerm] getName] [$buffer getName] [$branch getName] \
              [expr {$best / double($units)}] [$nearest getName] $lead]
}

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
port_budgets_on_wires

if {[llength $trunk_built]} {
    write_trunk_report cts_tree clk $tap_buffers
    write_db $::env(RESULTS)/5_1_tree.odb
}

# ------------------------------------------------------------------------------
# Clock balance at the crossings
# ------------------------------------------------------------------------------

# The second clock's tree is short, so it reaches its registers long before
# the registers of clk that they exchange data with. Buffers of the clock
# tree's own type at its root delay it until its crossing registers stand
# offset from their partners at the fast corner, later where more crossing
# paths end on clk and earlier where more end on the second clock. The two
# clocks enter on separate pins, so on-chip variation on both latencies and
# the hold uncertainty fall on every crossing, and the offset covers them on
# the side with more endpoints.
proc crossing_registers {from to} {
    set block [ord::get_db_block]
    set launch  {}
    set capture {}
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne $from} continue
        set cell [get_cells -of_objects $pin]
        set crossed 0
        foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only] {
            if {[get_property $end is_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock==1"]
            if {![llength $clock_pin]} continue
            set far_clocks [get_property $clock_pin clocks]
            if {![llength $far_clocks] || [get_property [lindex $far_clocks 0] name] ne $to} continue
            dict set capture [get_full_name $clock_pin] 1
            set crossed 1
        }
        if {$crossed} { dict set launch [get_full_name $pin] 1 }
    }
    return [list [dict keys $launch] [dict keys $capture]]
}

# Mean early arrival of pins in ps: the fast corner's in a session with both
proc early_mean {pins} {
    set values [lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[info exists ::env(CTS_BALANCE_CLOCKS)] && $::env(CTS_BALANCE_CLOCKS) ne ""} {
    lassign $::env(CTS_BALANCE_CLOCKS) reference delayed
    lassign [crossing_registers $delayed $reference] delayed_launch reference_capture
    lassign [crossing_registers $reference $delayed] reference_launch delayed_capture
    set delayed_pins   [lsort -unique [concat $delayed_launch $delayed_capture]]
    set reference_pins [lsort -unique [concat $reference_launch $reference_capture]]
    set offset [expr {[llength $reference_capture] >= [llength $delayed_capture] ? \
                      $::env(CTS_CLOCK_OFFSET_PS) : -$::env(CTS_CLOCK_OFFSET_PS)}]
    puts [format "cts: %d %s endpoints from %s, %d %s endpoints from %s: %s offset by %+.0f ps" \
              [llength $reference_capture] $reference $delayed [llength $delayed_capture] $delayed \
              $reference $delayed $offset]
    set own   [early_mean $delayed_pins]
    set other [early_mean $reference_pins]
    set stages 0
    set step 0
    set port [$block findBTerm $delayed]
    lassign [$port getFirstPinLocation] found px py
    while {$other + $offset - $own > $step / 2.0 && $stages < 64} {
        set port_net [[$port getNet] getName]
        insert_buffer -net $port_net -buffer_cell $::env(CTS_DELAY_BUFFER) \
            -location [list [expr {$px / 1000.0}] [expr {2.0 + 1.5 * $stages}]] \
            -buffer_name clkdelay_${stages}_$delayed -net_name clkdelay_net_${stages}_$delayed
        # the tool adds a number to the names, so the buffer is found by the port
        set delay_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
        foreach iterm [$delay_buffer getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} { [$iterm getNet] setSigType CLOCK }
        }
        incr stages
        estimate_parasitics -placement
        set before $own
        set own   [early_mean $delayed_pins]
        set other [early_mean $reference_pins]
        set step [expr {$own - $before}]
    }
    puts [format "cts: %d delay buffers at the root of %s: %d crossing registers at %.1f ps, %d of %s at %.1f ps, fast corner" \
              $stages $delayed [llength $delayed_pins] $own [llength $reference_pins] $reference $other]
    set late_own   [expr {[tcl::mathop::+ {*}[lmap pin $delayed_pins { get_property [get_pins $pin] arrival_max_rise }]] / double([llength $delayed_pins])}]
    set late_other [expr {[tcl::mathop::+ {*}[lmap pin $reference_pins { get_property [get_pins $pin] arrival_max_rise }]] / double([llength $reference_pins])}]
    puts [format "cts: at the slow corner, %.1f and %.1f ps" $late_own $late_other]
}

# ------------------------------------------------------------------------------
# Scan order on the built tree
# ------------------------------------------------------------------------------

if {[info exists ::env(SCAN_LINK_MARGIN)] && $::env(SCAN_LINK_MARGIN) ne ""} {
    source flow/scan_order.tcl
    order_scan_chains cts $::env(SCAN_LINK_MARGIN)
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
