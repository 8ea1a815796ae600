# ==============================================================================
# pdn.tcl
# Supply nets and power grid
# ==============================================================================

source flow/read_design.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Tile: rails, M5 and M6 straps, supply pins on M6
# ==============================================================================

if {$::env(PDN_STYLE) eq "tile"} {

    define_pdn_grid -name core -voltage_domains CORE -pins M6

    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513 \
        -extend_to_boundary

    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
}

# ==============================================================================
# Top: rails, M5 to M7 straps, M8 and M9 mesh, grids over the macros
# ==============================================================================

if {$::env(PDN_STYLE) eq "top"} {
    source flow/top_grid.tcl
    define_top_grid
}

pdngen

write_db  $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
