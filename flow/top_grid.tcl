# ==============================================================================
# top_grid.tcl
# The top's supply grid: rails, M5 to M7 straps, M8 and M9 mesh, macro grids
# ==============================================================================
#
proc define_top_grid {} {

    define_pdn_grid -name core -voltage_domains CORE -pins M9

    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) -offset 2.000

    # The margin strips hold the archive stages, which draw about twice the
    # power per area of the rest of the top, so they get an M7 pair between
    # each two of the regular ones.
    foreach offset $::env(PDN_M7_STRIPS) {
        add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) \
            -offset $offset -number_of_straps 1
    }

    add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $::env(PDN_M8_PITCH) \
        -offset $::env(PDN_M8_OFFSET)
    add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $::env(PDN_M9_PITCH) \
        -offset $::env(PDN_M9_OFFSET)

    # Cut pitches keep the via arrays on M6/M7 and M8/M9 at the deck's spacing.
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Tiles: their M6 supply pins meet the M7 straps that cross them.
    define_pdn_grid -name tiles -macro -cells $::env(TILE_MASTER) -voltage_domains CORE \
        -halo {2 2 2 2}
    add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

    # SRAMs: M5 straps over the macro reach its M4 supply pins.
    define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
        -halo {2 2 2 2}
    add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}
