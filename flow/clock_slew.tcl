# ==============================================================================
# clock_slew.tcl
# Clock slew at the sinks at one corner
# ==============================================================================

set ::clock_tree_built 1
source flow/read_design.tcl

set limit   $::env(CTS_MAX_SLEW)
set stage   $::env(STAGE)
set reports $::env(REPORTS)
file mkdir $reports

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {[info exists ::env(CLOCK_SLEW_SPEF)] && $::env(CLOCK_SLEW_SPEF) ne ""} {
    read_spef $::env(CLOCK_SLEW_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks: register clock pins and the clock pins of the macros
# ------------------------------------------------------------------------------

set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && $pin ni $sinks} { lappend sinks $pin }
        }
    }
}
if {![llength $sinks]} {
    error "clock_slew: no clock sinks found"
}

# ------------------------------------------------------------------------------
# Worst slew
# ------------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set over {}
foreach pin $sinks {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [format "%-60s %.1f" [get_full_name $pin] $slew] }
}

set lines [list [format "%-22s %s" corner $corner] \
                [format "%-22s %d" clock_sinks [llength $sinks]] \
                [format "%-22s %.1f" clock_slew_worst_ps $worst] \
                [format "%-22s %s" clock_slew_worst_pin $worst_pin] \
                [format "%-22s %d" clock_slew_over_limit [llength $over]]]
set channel [open $reports/${stage}_clock_slew_$corner.txt w]
puts $channel [join [concat $lines $over] "\n"]
close $channel
puts [join $lines "\n"]

# Estimated from the placement, the slew only guides; on extracted wires a
# pin over the limit fails the stage.
if {[llength $over] && $::env(CLOCK_SLEW_SPEF) eq ""} {
    puts "clock_slew: [llength $over] clock pins over $limit ps at $corner by the placement's estimate"
} elseif {[llength $over]} {
    error "clock_slew: [llength $over] clock pins over $limit ps at $corner, worst $worst ps at $worst_pin"
}
