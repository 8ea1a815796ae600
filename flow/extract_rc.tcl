# ==============================================================================
# extract_rc.tcl
# Parasitics of a routed DEF by the open extractor, each via with its
# resistance
# ==============================================================================

# The layout tool's extractor reads a path across the top up to 24 ps
# faster than the sign-off's extraction does, on the same wires
# (runs/top_vt_eco_05). The recovery and the recovered levels' views are
# therefore timed on this extraction, which reads the routed DEF. A swap
# between flavours moves no wire, so one extraction of the closed database
# serves the whole recovery.

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cut_resistance.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

set_cut_resistance $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT)
puts "extract_rc: [llength [[ord::get_db_block] getNets]] nets of $::env(INPUT_DEF) written to $::env(OUTPUT)"
