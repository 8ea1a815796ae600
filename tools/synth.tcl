# ==============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ==============================================================================

set top      $env(SYNTH_TOP)
set sources  $env(SYNTH_FILES)
set sdc      $env(SYNTH_SDC)
set netlist  $env(SYNTH_NETLIST)
set reports  $env(SYNTH_REPORTS)
set platform $env(FLOW_HOME)/platforms/asap7

file mkdir $reports
set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT first: it sets the units. All three flavours are offered and gatesyn
# picks per cell, counting leakage against area.
set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# macros last
if {[info exists env(SYNTH_MACRO_LIBS)]} {
    foreach library $env(SYNTH_MACRO_LIBS) {
        read_liberty $library
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists env(SYNTH_MACRO_LEFS)]} {
    foreach lef $env(SYNTH_MACRO_LEFS) {
        read_lef $lef
    }
}
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells kept out of the netlist
# ------------------------------------------------------------------------------

# DFFHQx4 and the set/reset flop have no scan twin, so the scan swap after the
# floorplan could not convert them. Scan flops and clock gates come only from
# that swap and from the RTL's own instances. Fractional sizes and delay cells
# crowd the M1 pins.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set read_options [list -top $top]
if {[info exists env(SYNTH_BLACKBOX)] && $env(SYNTH_BLACKBOX) ne ""} {
    foreach module $env(SYNTH_BLACKBOX) {
        lappend read_options -blackbox $module
    }
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names and values as written, so the sign-off checks
# that pair registers with the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# 100 ps of the setup reserve that the Vt recovery will spend later
if {[info exists env(SYNTH_RESERVE_PS)]} {
    set_clock_uncertainty -setup [expr {30 + $env(SYNTH_RESERVE_PS)}] [all_clocks]
}

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

# Inner stages guide the equivalence proof of the multipliers and do not
# change the netlist.
set stage_options {}
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
    file delete -force $env(SYNTH_STAGES)
    set stage_options [list -stages $env(SYNTH_STAGES)]
}
synthesize -effort $env(SYNTH_EFFORT) {*}$stage_options

report_results                   > $reports/results.rpt
report_cell_usage -flat          > $reports/cells.rpt
report_estimate -path_count 10   > $reports/estimate.rpt
report_checks -path_count 20     > $reports/checks.rpt

write_netlist $netlist
