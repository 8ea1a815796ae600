# ==============================================================================
# read_design.tcl
# Libraries, database and constraints for a layout stage
# ==============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
}

foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
if {[info exists ::env(MACRO_LIBS_$corner)]} {
    foreach library $::env(MACRO_LIBS_$corner) {
        read_liberty $library
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
}
source $platform/setRC.tcl

# Settings of the layout tool's own, kept with its invocation lines
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    eval $::env(LAYOUT_SETTINGS)
}

# Cells the flow never adds: flops without a scan twin, latches, delay cells
# and fractional sizes.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set block [ord::get_db_block]
