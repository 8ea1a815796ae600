# ==============================================================================
# scan_swap.tcl
# Replace every plain flop with its scan twin
# ==============================================================================

source flow/read_design.tcl

set db   [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQNx<n> and SDFHx<n> share footprint class, clock edge and QN output, so
# D, CLK and QN keep their nets. The new cell takes the old name. Until the
# chains are stitched SI follows D, which leaves the function unchanged in
# both values of SE. A fenced flop stays in its region.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set region [$inst getRegion]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $connections D]
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
puts "scan_swap: $swapped flops swapped, $plain plain flops left"
if {$plain} {
    error "scan_swap: flops without a scan twin remain"
}

write_db  $::env(RESULTS)/2_scan.odb
write_def $::env(RESULTS)/2_scan.def
