# ==============================================================================
# grid_trial.tcl
# Trial supply grid on the routed top: the mesh on M8 and M9 at another pitch
# ==============================================================================
#
# The top's grid is taken up and built again as flow/pdn.tcl builds it, with
# the M8 and M9 straps at GRID_TRIAL_PITCH. Signals end on M7 and the M7
# straps stay where they are, so the routed wires are untouched. The result
# is kept apart from the flow (7_grid_trial.odb and .def) for a drop analysis.

source flow/read_design.tcl

set pitch $::env(GRID_TRIAL_PITCH)
set vdd_before [llength [[$block findNet VDD] getSWires]]

pdngen -ripup

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_M7_PITCH) -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $pitch -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $pitch -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells $::env(TILE_MASTER) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

if {$vdd_before == 0 || [llength [[$block findNet VDD] getSWires]] == 0} {
    error "grid_trial: no supply grid before or after"
}
write_db  $::env(RESULTS)/7_grid_trial.odb
write_def $::env(RESULTS)/7_grid_trial.def
puts "grid_trial: M8 and M9 straps at $pitch um"
