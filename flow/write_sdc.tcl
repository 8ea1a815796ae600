# ==============================================================================
# write_sdc.tcl
# A mode's constraints as one file that sources nothing
# ==============================================================================

# The mode's file sources the level's interface file and the sign-off's port
# budget helper, which places each budget at the clock tree's mean arrival.
# The timer resolves them on the routed database with extracted wires, and
# writes what it holds as plain commands.
set ::env(SDC_FILE) ""
source flow/read_design.tcl
source flow/stage_procs.tcl

extract_for_timing $platform/rcx_patterns.rules $::env(WORK)/$::env(DESIGN_NAME).spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(OUTPUT)
