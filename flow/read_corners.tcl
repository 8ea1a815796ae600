# ==============================================================================
# read_corners.tcl
# Slow and fast libraries in one session for repair
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corners  [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
set corner   [lindex $corners 0]

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

define_corners {*}$corners
foreach each $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty -corner $each [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${each}_nldm_*.lib*]]
        }
    }
}

# Macros: without their views every path into a tile or an SRAM goes untimed
# in repair.
foreach each $corners {
    if {[info exists ::env(MACRO_LIBS_$each)]} {
        foreach library $::env(MACRO_LIBS_$each) {
            read_liberty -corner $each $library
        }
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Settings of the layout tool's own, kept with its invocation lines
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    eval $::env(LAYOUT_SETTINGS)
}

set ::flow_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_dont_use $::flow_dont_use

set block [ord::get_db_block]
