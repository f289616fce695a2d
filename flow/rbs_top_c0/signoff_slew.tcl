# Data transition of the routed C0 top on OpenROAD's extraction, as the sign-off takes it
# Called by the top's last routed repair step (post_route.tcl) with the LEF and
# Liberty files, the DEF, the constraints, the limit and the report to write in the
# environment. The test controls' case analysis is lifted, so that their trees are
# judged too.
foreach lef $::env(TOP_EXTRACT_LEFS) {
  read_lef $lef
}
foreach library $::env(TOP_SLEW_LIBS) {
  read_liberty $library
}
read_def $::env(TOP_EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
# The timer takes the extracted wires from a SPEF, as the sign-off's does.
set spef [file rootname $::env(TOP_EXTRACT_DEF)].spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]
set_max_transition $::env(SIGNOFF_SLEW_TARGET) [current_design]
report_check_types -max_slew -violators -no_line_splits > $::env(TOP_SLEW_REPORT)
