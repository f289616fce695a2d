# Extracted wires of a routed level at each corner, by OpenROAD from the final DEF
#
# The router's own extraction spreads a long wire's capacitance along pieces of about
# 50 ohms and reads up to 1.4 times less slew than the sign-off's at the ends of the
# top's hops. This is the extraction that the sign-off makes, on the same DEF with the
# same rules. The rules hold a single process corner, which every timing corner
# shares, so one extraction is written under the name of each corner.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

foreach corner $::env(EXTRACT_CORNERS) {
  set spef $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef
  write_spef $spef
  puts "extract: $spef"
}
