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
# Clock tree
# ------------------------------------------------------------------------------

# Every clock cell is RVT, as the Vt plan asks. CTS_OPTIONS bounds the skew,
# which also holds the port registers near the mean arrival that the top is
# budgeted against. A tile's clock pin is a sink like a register's, balanced
# by the insertion delay of the tile's timing view.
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
