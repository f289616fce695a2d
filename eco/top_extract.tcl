# Extraction of the top's routed ECO layout by OpenROAD, as sign-off extracts it
# Called by the top's ECO after each round, with the LEF files, the DEF and the SPEF
# to write in the environment.
foreach lef $::env(TOP_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
write_spef $::env(TOP_EXTRACT_SPEF)
