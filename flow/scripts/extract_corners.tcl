# Extracted wires of a routed level at each corner

read_db $::env(EXTRACT_DB)

# The platform's rules hold a single process corner, which every timing corner
# shares, so one extraction is written under the name of each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

foreach corner $::env(EXTRACT_CORNERS) {
  set spef $::env(EXTRACT_DIR)/$::env(EXTRACT_NAME)_$corner.spef
  write_spef $spef
  puts "extract: $spef"
}
