# Partition views of one corner, from the routed partition
#
# Each corner is written in a session of its own: with several corners loaded, a
# view takes another corner's delays. The constraints have no input drivers, since
# the model would count the driver into every arc.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The partition's own tree is built, so the arcs carry its insertion delay, which
# the top's tree balances against its own registers.
set_propagated_clock [all_clocks]

# write the timing view
set corner $::env(VIEWS_CORNER)
set library $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $library
puts "views: $library"

# write the abstract once, from the slow session
if {$corner eq "SS"} {
  set abstract $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: $abstract"
}
