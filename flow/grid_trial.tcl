# ==============================================================================
# grid_trial.tcl
# Trial supply grid on the routed top: the mesh on M8 and M9 at another pitch
# ==============================================================================
#
# The top's grid is taken up and built again as the power grid stage builds
# it (flow/top_grid.tcl), with the M8 and M9 straps at GRID_TRIAL_PITCH.
# Signals end on M7 and the M7 straps stay where they are, so the routed
# wires are untouched. The result is kept apart from the flow
# (7_grid_trial.odb and .def) for a drop analysis.

source flow/read_design.tcl
source flow/top_grid.tcl

set pitch $::env(GRID_TRIAL_PITCH)
set vdd_before [llength [[$block findNet VDD] getSWires]]

pdngen -ripup

set_voltage_domain -name CORE -power VDD -ground VSS

define_top_grid $pitch $pitch

pdngen

if {$vdd_before == 0 || [llength [[$block findNet VDD] getSWires]] == 0} {
    error "grid_trial: no supply grid before or after"
}
write_db  $::env(RESULTS)/7_grid_trial.odb
write_def $::env(RESULTS)/7_grid_trial.def
puts "grid_trial: M8 and M9 straps at $pitch um"
