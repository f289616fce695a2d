# Partition views of one corner

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The partition has no clock tree yet, so its clocks stay ideal. The model would
# otherwise carry the source latency of the constraints into every arc.
set_clock_latency -source 0 [all_clocks]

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
