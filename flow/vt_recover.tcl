# ==============================================================================
# vt_recover.tcl
# Leakage recovery by Vt swaps on the closed tile
# ==============================================================================

source flow/stage_procs.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS)
set reports  $::env(REPORTS)
file mkdir $results $reports
set started [clock seconds]

# ------------------------------------------------------------------------------
# Technology, cells and database
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
}

# Scenes name their libraries by file.
set libraries {}
foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] {
                read_liberty $library
                dict lappend libraries $corner $library
            }
        }
    }
    if {[info exists ::env(MACRO_LIBS_$corner)]} {
        foreach library $::env(MACRO_LIBS_$corner) {
            read_liberty $library
            dict lappend libraries $corner $library
        }
    }
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# The routed wires by the open extractor (flow/extract_rc.tcl), as the
# sign-off extracts them; swaps move no wire, so the closed database's
# extraction holds throughout. Scenes take parasitics by name, so the file
# is read under one.
read_spef -name routed $::env(VT_SPEF)

# ------------------------------------------------------------------------------
# Modes and corners
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the clocks are
# propagated while the constraints are read.
set ::clock_tree_built 1
set modes {func shift}
# Paths that end in a hardened block (VT_BLOCK) read up to about 11 ps lower
# in flat timing, with the block's own gates and wires, than by its timing
# view. Those paths keep VT_BLOCK_SETUP_EXTRA ps of setup beyond the floor:
# in this session the block's clock pins take that much more setup
# uncertainty than their clock (project plan, Vt plan).
proc setup_uncertainty {mode} {
    set file $::results/vt_eco_$mode.sdc
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set values {}
    foreach {match value clock} [regexp -all -inline {set_clock_uncertainty -setup ([0-9.]+) \{?(\w+)\}?\n} $text] {
        dict set values $clock $value
    }
    return $values
}

set block_pins 0
foreach mode $modes {
    set_mode $mode
    foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef routed
    }
    read_sdc constraints/$::env(DESIGN_NAME).$mode.sdc
    if {[info exists ::env(VT_BLOCK)] && $::env(VT_BLOCK) ne ""} {
        set base [setup_uncertainty $mode]
        set block_pins 0
        foreach cell [get_cells -filter "ref_name == $::env(VT_BLOCK)"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![sta::is_clock $pin]} continue
                set clocks [get_property $pin clocks]
                if {[llength $clocks] != 1} {
                    error "vt_recover: [get_full_name $pin] is reached by [llength $clocks] clocks"
                }
                set clock [get_name $clocks]
                if {![dict exists $base $clock]} {
                    error "vt_recover: no setup uncertainty of $clock in mode $mode"
                }
                set_clock_uncertainty -setup [expr {[dict get $base $clock] + $::env(VT_BLOCK_SETUP_EXTRA)}] $pin
                incr block_pins
            }
        }
        if {!$block_pins} {
            error "vt_recover: no clock pin of $::env(VT_BLOCK) found"
        }
        puts "vt_recover: mode $mode, $block_pins clock pins of $::env(VT_BLOCK) keep $::env(VT_BLOCK_SETUP_EXTRA) ps more setup"
    }
}
report_parasitic_annotation

set setup_scenes [lmap mode $modes { sta::find_scene ${mode}_SS }]
set hold_scenes  [lmap mode $modes { sta::find_scene ${mode}_FF }]

proc worst {scenes side} {
    set slack 1e30
    foreach scene $scenes {
        set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $slack
}

proc total {scenes side} {
    set sum 0.0
    foreach scene $scenes {
        set sum [expr {$sum + [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]}]
    }
    return $sum
}

proc timing_figures {} {
    set figures {}
    foreach scene $::setup_scenes {
        dict set figures "setup WNS [$scene name]" [worst [list $scene] max]
        dict set figures "setup TNS [$scene name]" [total [list $scene] max]
    }
    foreach scene $::hold_scenes {
        dict set figures "hold WNS [$scene name]" [worst [list $scene] min]
        dict set figures "hold TNS [$scene name]" [total [list $scene] min]
    }
    return $figures
}

# A start that already misses a margin is held where it stands.
set setup_start [worst $setup_scenes max]
set hold_start  [worst $hold_scenes min]
set setup_floor [expr {min($::env(VT_SETUP_MARGIN), $setup_start)}]
set hold_floor  [expr {min($::env(VT_HOLD_MARGIN), $hold_start)}]
puts [format "vt_recover: start, setup %.1f ps at SS, hold %.1f ps at FF, floors %.1f and %.1f ps" \
          $setup_start $hold_start $setup_floor $hold_floor]

# ------------------------------------------------------------------------------
# Leakage at TT
# ------------------------------------------------------------------------------

# A cell's leakage is the sum of the TT Liberty's leakage_power groups that
# carry no condition, one per supply pin.
set leakage {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] {
            set channel [open $library rb]
            if {[string match *.gz $library]} { zlib push gunzip $channel }
            set text [read $channel]
            close $channel
            if {![regexp {leakage_power_unit\s*:\s*"1pW"} $text]} {
                error "vt_recover: $library does not give leakage in pW"
            }
            set pattern {\scell \(\s*"?([^")\s]+)"?\s*\)|leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : \w+;\s*\}}
            foreach {match cell value} [regexp -all -inline $pattern $text] {
                if {$cell ne ""} {
                    set name $cell
                    dict set leakage $name 0.0
                } else {
                    dict set leakage $name [expr {[dict get $leakage $name] + $value}]
                }
            }
        }
    }
}

proc flavour_of {master} {
    expr {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] ? $flavour : ""}
}

# Logic cells only: taps, fill and decaps carry no Liberty leakage.
proc logic_cell {master} {
    expr {[dict exists $::leakage $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}
}

# Clock gates, clock buffers and every cell with a pin on the clock network,
# in either mode, keep their flavour. Registers keep theirs too, since their
# clock pins are on that network.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
    }
}
foreach mode $modes {
    set_mode $mode
    foreach inst [$block getInsts] {
        set cell [sta::find_instance [$inst getName]]
        if {$cell in {"" NULL}} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[sta::is_clock $pin]} { dict set clock_cells [$inst getName] 1 }
        }
    }
}
set_mode [lindex $modes 0]

proc cell_class {name master} {
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} { return registers }
    if {[string match ICG* $master] || [string match clk* $name] || [dict exists $::clock_cells $name]} {
        return "clock network"
    }
    return "other logic"
}

# Leakage in pW by class of cell, and the Vt counts of logic cells
proc census {} {
    set classes {}
    array set count {R 0 L 0 SL 0}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![logic_cell $master]} continue
        set class [cell_class [$inst getName] $master]
        set sum [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0.0}]
        dict set classes $class [expr {$sum + [dict get $::leakage $master]}]
        set flavour [flavour_of $master]
        if {$flavour ne ""} { incr count($flavour) }
    }
    set cells [expr {$count(R) + $count(L) + $count(SL)}]
    list $classes [list $cells $count(SL) $count(L) $count(R)]
}

lassign [census] leakage_before shares_before
set timing_before [timing_figures]

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Size, site, pin shapes and routing obstructions. Only the implant layers
# differ between flavours, so a swap between equal footprints leaves every
# routed wire on its pin.
proc footprint {master} {
    set name [$master getName]
    if {[dict exists $::footprints $name]} { return [dict get $::footprints $name] }
    set site [$master getSite]
    set shapes [list size [$master getWidth] [$master getHeight] [expr {$site eq "NULL" ? "" : [$site getName]}]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} continue
        lappend shapes [list OBS [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes [lsort $shapes]
    dict set ::footprints $name $shapes
    return $shapes
}
set footprints {}

proc box_layer {box} {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { return [$layer getName] }
    set via [$box getTechVia]
    expr {$via ne "NULL" ? [$via getName] : "?"}
}

proc next_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]}  { return ${stem}R }
    return ""
}

# The next flavour up, if its footprint is equal and it saves leakage
proc twin_of {master} {
    set twin [next_flavour $master]
    if {$twin eq "" || ![dict exists $::leakage $twin] || [get_lib_cells -quiet */$twin] eq ""} {
        return [list "" "no higher flavour"]
    }
    set db_twin [[ord::get_db] findMaster $twin]
    if {$db_twin eq "NULL" || [footprint [[ord::get_db] findMaster $master]] ne [footprint $db_twin]} {
        return [list "" "footprint differs"]
    }
    if {[dict get $::leakage $twin] >= [dict get $::leakage $master]} {
        return [list "" "no leakage saved"]
    }
    list $twin ""
}

proc slack_through {cell} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
    return $slack
}

# Slack spent by a swap: the fall of the worst setup slack through the cell,
# measured by swapping it and back.
proc slack_spent {cell twin} {
    set master [get_property $cell ref_name]
    set before [slack_through $cell]
    replace_cell $cell $twin
    set after [slack_through $cell]
    replace_cell $cell $master
    if {$before >= 1e29} { return 0.0 }
    expr {max($before - $after, 0.0)}
}

# Queue entries are {ratio name twin spent}, sorted by rising ratio of
# leakage saved (pW) to slack spent (ps).
proc queue_entry {name master twin} {
    set spent [slack_spent [sta::find_instance $name] $twin]
    set saved [expr {[dict get $::leakage $master] - [dict get $::leakage $twin]}]
    list [expr {$saved / max($spent, 0.01)}] $name $twin $spent
}

set excluded {}
set queue {}
set original {}
set measured [clock seconds]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![logic_cell $master] || [flavour_of $master] ni {SL L}} continue
    set class [cell_class $name $master]
    if {$class ne "other logic"} {
        dict incr excluded $class
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr excluded "dont_touch"
        continue
    }
    lassign [twin_of $master] twin reason
    if {$twin eq ""} {
        dict incr excluded $reason
        continue
    }
    dict set original $name $master
    lappend queue [queue_entry $name $master $twin]
}
set queue [lsort -real -index 0 $queue]
puts "vt_recover: [llength $queue] candidates measured in [expr {[clock seconds] - $measured}] s, excluded: $excluded"

# ------------------------------------------------------------------------------
# Swaps in order of leakage saved per ps of slack spent
# ------------------------------------------------------------------------------

# Each swap is kept only while setup at SS and hold at FF stay on their
# floors in both modes. A swap that breaks a floor is undone, and the
# endpoint that broke it is counted. A cell whose own worst path would fall
# below the setup floor by the slack it spent is not tried.
proc pin_group {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Z_]+_} $name {} name
    return $name
}

set swapped {}
set db_names {}
set tried 0
set undone 0
set stopped {}
set stop_pins {}
set taken 0
while {[llength $queue]} {
    if {[incr taken] % 2000 == 0} {
        puts "vt_recover: $taken taken, [dict size $swapped] swapped, [llength $queue] queued"
    }
    set entry [lindex $queue end]
    set queue [lreplace $queue[set queue {}] end end]
    lassign $entry ratio name twin spent
    set cell [sta::find_instance $name]
    set master [get_property $cell ref_name]

    if {[slack_through $cell] - $spent < $setup_floor} {
        dict incr stopped "own path"
        continue
    }

    incr tried
    replace_cell $cell $twin
    set side ""
    if {[worst $setup_scenes max] < $setup_floor} {
        set side max
    } elseif {[worst $hold_scenes min] < $hold_floor} {
        set side min
    }
    if {$side ne ""} {
        replace_cell $cell $master
        incr undone
        set pin [get_full_name [[sta::worst_slack_vertex $side] pin]]
        dict incr stopped [expr {$side eq "max" ? "setup elsewhere" : "hold"}]
        dict incr stop_pins "$side [pin_group $pin]"
        dict set stop_worst "$side [pin_group $pin]" $pin
        continue
    }

    # The next step up joins the queue at its own ratio.
    dict set swapped $name $twin
    dict set db_names [get_full_name $cell] $name
    lassign [twin_of $twin] next reason
    if {$next ne ""} {
        set entry [queue_entry $name $twin $next]
        set at [lsearch -bisect -real -index 0 $queue [lindex $entry 0]]
        set queue [linsert $queue[set queue {}] [expr {$at + 1}] $entry]
    }
}
puts "vt_recover: $tried swaps tried, [dict size $swapped] cells changed, stopped: $stopped"

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# A weaker driver can break a slew or load limit. The swapped driver of each
# violating net goes back to its original flavour. That only speeds its paths
# up, so hold is read again in the figures below.
#
# The timer gives a net that case analysis holds constant no transition, and
# it read 8 ps at scan enable pins that sign-off read at 346 ps against 320
# (top_eco_signoff_02). The limits are therefore counted in the functional
# mode with its port cases lifted, at both corners, and the cases are set
# again for timing.
set channel [open constraints/$::env(DESIGN_NAME).func.sdc]
set port_cases [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} [read $channel]]
close $channel
set limit_scenes [list [sta::find_scene func_SS] [sta::find_scene func_FF]]

proc limit_report {} {
    set_mode func
    foreach {match value port} $::port_cases {
        unset_case_analysis [get_ports $port]
    }
    with_output_to_variable text {
        report_check_types -scenes $::limit_scenes -max_slew -max_capacitance -max_fanout -violators
    }
    foreach {match value port} $::port_cases {
        set_case_analysis $value [get_ports $port]
    }
    set_mode [lindex $::modes end]
    return $text
}
puts "vt_recover: limits counted with the cases of [join [lmap {match value port} $port_cases {set port}] {, }] lifted"

set undone_for_limits 0
for {set round 0} {$round < 5} {incr round} {
    set text [limit_report]
    set culprits {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set driver_name [get_full_name [get_cells -of_objects $driver]]
                if {[dict exists $db_names $driver_name] && [dict exists $swapped [dict get $db_names $driver_name]]} {
                    dict set culprits [dict get $db_names $driver_name] 1
                }
            }
        }
    }
    if {![dict size $culprits]} break
    foreach name [dict keys $culprits] {
        replace_cell [sta::find_instance $name] [dict get $original $name]
        dict unset swapped $name
        incr undone_for_limits
    }
}
set limit_violations [regexp -all {VIOLATED} [limit_report]]
puts "vt_recover: $undone_for_limits swaps undone for limits, $limit_violations limit violations left"

# ------------------------------------------------------------------------------
# Recovered database and wiring check
# ------------------------------------------------------------------------------

write_db      $results/8_vt_eco.odb
write_def     $results/8_vt_eco.def
write_verilog $results/8_vt_eco.v

# Pin shapes of every swapped cell against its original master
set changed_nets {}
dict for {name twin} $swapped {
    set inst [$block findInst $name]
    if {[footprint [[ord::get_db] findMaster [dict get $original $name]]] ne [footprint [$inst getMaster]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set changed_nets [$net getName] 1 }
        }
    }
}

# Wiring of both DEFs, net by net: a swap in place changes only COMPONENTS.
proc def_nets {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set nets {}
    foreach section {SPECIALNETS NETS} {
        set begin [string first "\n$section " $text]
        set end [string first "\nEND $section\n" $text $begin]
        if {$begin < 0 || $end < 0} { error "vt_recover: no $section in $path" }
        set body [string range $text [string first "\n" $text [expr {$begin + 1}]] $end]
        foreach net [regexp -all -inline {\n\s*-[^;]*;} $body] {
            regexp {^\s*-\s+(\S+)} $net -> name
            dict set nets "$section $name" $net
        }
    }
    return $nets
}

set start_nets [def_nets $::env(START_DEF)]
set final_nets [def_nets $results/8_vt_eco.def]
set rewired 0
dict for {key net} $start_nets {
    if {![dict exists $final_nets $key] || [dict get $final_nets $key] ne $net} { incr rewired }
}
foreach key [dict keys $final_nets] {
    if {![dict exists $start_nets $key]} { incr rewired }
}
puts "vt_recover: [dict size $changed_nets] nets on changed pin shapes, $rewired of [dict size $start_nets] nets wired otherwise than at the start"

# ------------------------------------------------------------------------------
# Figures after the recovery
# ------------------------------------------------------------------------------

lassign [census] leakage_after shares_after
set timing_after [timing_figures]

set kinds {}
dict for {name twin} $swapped {
    dict incr kinds "[flavour_of [dict get $original $name]] to [flavour_of $twin]"
}

proc share_line {label shares} {
    lassign $shares cells slvt lvt rvt
    format "%-26s %8d %7.1f%% %7.1f%% %7.1f%%" $label $cells \
        [expr {100.0 * $slvt / $cells}] [expr {100.0 * $lvt / $cells}] [expr {100.0 * $rvt / $cells}]
}

set lines {}
lappend lines [format "%-26s %s" design $::env(DESIGN_NAME)]
lappend lines [format "%-26s %s" start $::env(INPUT_DB)]
lappend lines [format "%-26s %.1f ps setup at SS, %.1f ps hold at FF" floors $setup_floor $hold_floor]
if {$block_pins} {
    lappend lines [format "%-26s %.1f ps more setup on paths into %s" block_margin \
        $::env(VT_BLOCK_SETUP_EXTRA) $::env(VT_BLOCK)]
}
lappend lines [format "%-26s %d s" run_time [expr {[clock seconds] - $started}]]
lappend lines ""
lappend lines [format "%-26s %8s %8s %8s %8s" "Vt shares, logic cells" cells SLVT LVT RVT]
lappend lines [share_line before $shares_before]
lappend lines [share_line after $shares_after]
lappend lines ""
lappend lines [format "%-26s %10s %10s" "Timing (ps)" before after]
dict for {key value} $timing_before {
    lappend lines [format "%-26s %10.1f %10.1f" $key $value [dict get $timing_after $key]]
}
lappend lines [format "%-26s %10s %10d" "limit violations" "" $limit_violations]
lappend lines ""
lappend lines [format "%-26s %10s %10s %8s" "Leakage at TT (nW)" before after saved]
set sum_before 0.0
set sum_after 0.0
foreach class {"other logic" registers "clock network"} {
    set before [expr {[dict exists $leakage_before $class] ? [dict get $leakage_before $class] : 0.0}]
    set after  [expr {[dict exists $leakage_after $class] ? [dict get $leakage_after $class] : 0.0}]
    set sum_before [expr {$sum_before + $before}]
    set sum_after  [expr {$sum_after + $after}]
    lappend lines [format "%-26s %10.1f %10.1f %7.1f%%" $class [expr {$before / 1e3}] [expr {$after / 1e3}] \
        [expr {$before > 0 ? 100.0 * (1.0 - $after / $before) : 0.0}]]
}
lappend lines [format "%-26s %10.1f %10.1f %7.1f%%" $::env(DESIGN_NAME) [expr {$sum_before / 1e3}] \
    [expr {$sum_after / 1e3}] [expr {100.0 * (1.0 - $sum_after / $sum_before)}]]
lappend lines ""
lappend lines [format "%-26s %8s" "Swaps" cells]
foreach kind [lsort [dict keys $kinds]] {
    lappend lines [format "%-26s %8d" $kind [dict get $kinds $kind]]
}
lappend lines [format "%-26s %8d" "cells changed" [dict size $swapped]]
lappend lines [format "%-26s %8d" "swaps tried" $tried]
lappend lines [format "%-26s %8d" "swaps undone" $undone]
lappend lines [format "%-26s %8d" "undone for limits" $undone_for_limits]
lappend lines [format "%-26s %8d" "nets rerouted" [dict size $changed_nets]]
lappend lines [format "%-26s %8d" "nets wired otherwise" $rewired]
lappend lines ""
lappend lines [format "%-26s %8s" "Cells not swapped" cells]
foreach reason [lsort [dict keys $excluded]] {
    lappend lines [format "%-26s %8d" $reason [dict get $excluded $reason]]
}
foreach reason [lsort [dict keys $stopped]] {
    lappend lines [format "%-26s %8d" "stopped: $reason" [dict get $stopped $reason]]
}
lappend lines ""
lappend lines [format "%-8s %-58s %8s %10s" "Check" "Endpoints that stopped swaps" swaps "slack ps"]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $stop_pins]
foreach {key count} [lrange $ranked 0 39] {
    lassign $key side group
    set pin [get_pins [dict get $stop_worst $key]]
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    lappend lines [format "%-8s %-58s %8d %10.1f" [expr {$side eq "max" ? "setup" : "hold"}] $group $count $slack]
}

# The endpoints within 5 ps of the setup floor after the recovery: the paths
# on which it ended, cells skipped for their own path included.
set at_floor {}
foreach path [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max [expr {$setup_floor + 5.0}]] {
    set group [pin_group [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $at_floor $group]} { dict set at_floor $group [list 0 $slack] }
    lassign [dict get $at_floor $group] count worst
    dict set at_floor $group [list [incr count] [expr {min($worst, $slack)}]]
}
lappend lines ""
lappend lines [format "%-67s %8s %10s" "Endpoints within 5 ps of the setup floor" ends "slack ps"]
set ranked [lsort -integer -decreasing -index 1 [lmap {group figures} $at_floor { list $group {*}$figures }]]
foreach row [lrange $ranked 0 39] {
    lassign $row group count worst
    lappend lines [format "%-67s %8d %10.1f" $group $count $worst]
}

set channel [open $reports/vt_eco.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# The paths at the setup floor, where the recovery ended
foreach scene $setup_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 40 -format end \
        > $reports/vt_eco_ends_[$scene name].rpt
}
write_summary vt_eco
