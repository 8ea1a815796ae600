# ==============================================================================
# port_clocks.tcl
# Clock arrival at the port registers, one corner
# ==============================================================================

set output   $::env(PORT_CLOCKS_DIR)
set limit    $::env(PORT_SKEW_LIMIT_PS)
set strict   $::env(PORT_CLOCKS_STRICT)
set started  [clock seconds]
file mkdir $output

# literal and check_annotation
source flow/annotation.tcl

set spef     $::env(PORT_CLOCKS_SPEF)
foreach path [concat [list $::env(INPUT_DB) $::env(SDC_FILE)] $spef] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "port_clocks: input $path is missing or empty"
    }
}
if {![llength $::env(PORT_CLOCK_NAMES)]} {
    error "port_clocks: no clock named"
}

# The constraints are read once the parasitics are in, since the port delays
# count from the built tree's mean arrival.
set constraints $::env(SDC_FILE)
set ::env(SDC_FILE) ""
source flow/read_design.tcl

# Without a parasitics file the wires are estimated from the placement, as
# for a database ahead of routing.
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $spef

    # Only drivers whose nets have no load may go without parasitics.
    check_annotation port_clocks
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

set clocks {}
foreach name $::env(PORT_CLOCK_NAMES) {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
        error "port_clocks: $constraints has no clock $name"
    }
    dict set clocks $name $clock
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

# Macros and clock gates are no registers of the tree. The gates are counted
# apart, since they take their clock early by design.
proc register_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return "" }
    if {[get_property $cell is_clock_gate]} { return gate }
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} { return "" }
    return $clock_pins
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}

# Ports without a clock domain have no budget against the mean: those held
# by case analysis, the top's resets, which are bound apart from the clocks,
# and in func the scan inputs, whose setup is false.
set port_registers {}
set gates {}
set port_count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name] || ![llength [get_property $port clock_domains]]} continue
    incr port_count
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        set found [register_of $pin]
        if {$found eq "gate"} {
            dict set gates [get_full_name [get_cells -of_objects $pin]] 1
        } elseif {$found ne "" && ![dict exists $port_registers [get_full_name $found]]} {
            dict set port_registers [get_full_name $found] [list $found $name]
        }
    }
}
if {![dict size $port_registers]} {
    error "port_clocks: no register on a path of the $port_count timed ports"
}
foreach entry [dict values $port_registers] {
    set pin [lindex $entry 0]
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] ni [dict keys $clocks]} {
            error "port_clocks: port registers of [get_name $clock] are left unchecked,\
                   among them [get_full_name $pin]"
        }
    }
}

# ------------------------------------------------------------------------------
# Arrival at the clock pins
# ------------------------------------------------------------------------------

# The arrival is taken midway between the early and the late one of the
# active edge, derates included, as the port budgets take it.
proc arrival {pin clock} {
    set edge [expr {[sta::time_sta_ui [lindex [$clock waveform] 0]]}]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0 - $edge}
}

# Buffers and inverters between the clock's source and the pin
proc tree_depth {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} { return -1 }
    set depth 0
    foreach step [$path pins] {
        if {[get_property $step is_port] || [get_property $step direction] ne "output"} continue
        set cell [get_cells -of_objects $step]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr depth }
    }
    return $depth
}

proc statistics {values} {
    set count [llength $values]
    set low   [tcl::mathfunc::min {*}$values]
    set high  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $low $high $mean
}

# Faults of the input stop the run whatever the switch, misses of the limit
# only when it is strict.
set faults {}
set misses {}
set rows {}
set worst_registers {}
dict for {name clock} $clocks {
    if {![get_property $clock is_propagated]} {
        dict lappend faults $name "$name is not propagated"
        continue
    }

    # every register of the clock, from whose mean the port budgets count
    set all {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[register_of $pin] eq ""} continue
        set time [arrival $pin $clock]
        if {$time ne ""} { lappend all $time }
    }

    set times {}
    set depths {}
    set distances {}
    dict for {pin_name entry} $port_registers {
        lassign $entry pin port
        if {$clock ni [get_property $pin clocks]} continue
        set time [arrival $pin $clock]
        if {$time eq ""} {
            dict lappend faults $name "$name has no arrival at $pin_name"
            continue
        }
        lappend times $time
        lappend depths [tree_depth $pin]
        lappend distances [list $time $pin_name $port]
    }
    if {![llength $times]} {
        dict lappend faults $name "no register of a port path is clocked by $name"
        continue
    }
    if {[tcl::mathfunc::min {*}$depths] < 1} {
        dict lappend faults $name "$name reaches port registers through no tree buffer"
    }
    if {![llength $all]} {
        dict lappend faults $name "$name has no arrival at any register"
        continue
    }

    lassign [statistics $times] count low high mean
    lassign [statistics $all] all_count all_low all_high all_mean
    set off_mean [expr {max($high - $mean, $mean - $low)}]
    set off_all  [expr {max($high - $all_mean, $all_mean - $low)}]
    if {$off_all > $limit} {
        dict lappend misses $name [format "%s port registers lie up to %.1f ps from the mean of %.1f ps, over %s ps" \
            $name $off_all $all_mean $limit]
    }
    dict set rows $name [list $count $low $high $mean [expr {$high - $low}] $off_mean $all_count $all_mean \
        $off_all [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]

    set ranked [lsort -real -index 0 $distances]
    dict set worst_registers $name [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set verdict [expr {[dict size $faults] || [dict size $misses] ? "FAIL" : "PASS"}]
set design  [[ord::get_db_block] getName]
set run     ${design}_$corner
set channel [open $output/$run.rpt w]
puts $channel "Clock arrival at the port registers of $design, corner $corner: $verdict"
puts $channel ""
puts $channel [format "%-16s %s" database $::env(INPUT_DB)]
puts $channel [format "%-16s %s" parasitics [expr {$spef eq "" ? "estimated from the placement" : $spef}]]
puts $channel [format "%-16s %s" constraints $constraints]
puts $channel [format "%-16s %d" timed_ports $port_count]
puts $channel [format "%-16s %d" clock_gates [dict size $gates]]
puts $channel [format "%-16s %s ps from the mean of all registers" limit $limit]
puts $channel ""
puts $channel "Arrival in ps, midway between early and late, against the port registers' own"
puts $channel "mean and against the mean of all the clock's registers."
puts $channel ""
puts $channel [format "%-8s %6s %8s %8s %8s %8s %8s %6s %8s %8s %7s" \
    clock ports min max mean spread off_mean all mean_all off_all levels]
dict for {name row} $rows {
    lassign $row count low high mean spread off_mean all_count all_mean off_all shallow deep
    puts $channel [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f %8.1f %7s" \
        $name $count $low $high $mean $spread $off_mean $all_count $all_mean $off_all $shallow-$deep]
}
dict for {name ranked} $worst_registers {
    puts $channel ""
    puts $channel "Earliest and latest port registers of $name, each with a port that it serves"
    foreach entry $ranked {
        puts $channel [format "  %8.1f  %-60s %s" {*}$entry]
    }
}
set failures [concat {*}[dict values $faults] {*}[dict values $misses]]
if {[llength $failures]} {
    puts $channel ""
    foreach failure $failures { puts $channel "FAIL: $failure" }
}
close $channel

set channel [open $output/summary.txt a]
dict for {name row} $rows {
    lassign $row count low high mean spread off_mean all_count all_mean off_all
    set failed [expr {[dict exists $faults $name] || [dict exists $misses $name]}]
    set line [format "%-8s %-2s %-7s %s %5d registers %6.1f to %6.1f ps, mean %6.1f, spread %5.1f, %5.1f from %6.1f %3d s" \
        $design $corner $name [expr {$failed ? "FAIL" : "PASS"}] $count $low $high $mean $spread $off_all $all_mean \
        [expr {[clock seconds] - $started}]]
    puts $channel $line
    puts "port_clocks: $line"
}
foreach failure $failures {
    puts $channel "$design $corner FAIL: $failure"
    puts "port_clocks: FAIL: $failure"
}
close $channel

if {[dict size $faults] || ([dict size $misses] && $strict)} {
    exit 1
}
