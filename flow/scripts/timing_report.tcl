# Placed timing of one mode

set mode $::env(TIMING_MODE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Derate by 5% for on-chip variation, and by 10% on the SRAMs, whose views are
# typical only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}
estimate_parasitics -placement

# write the full report
set report $::env(REPORTS_DIR)/3_place_timing_$mode.txt
utl::redirectFileBegin $report
puts "Placed timing of $::env(DESIGN_NAME) in $mode, slow corner, ideal clocks"
report_clock_properties
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
utl::redirectFileEnd

# write the summary
set summary [open $::env(REPORTS_DIR)/3_place_timing_$mode.summary w]
puts $summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps" \
  $::env(DESIGN_NAME) $mode [worst_slack -max] [total_negative_slack -max] \
  [sta::endpoint_violation_count max] [worst_slack -min]]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] 0 4] {
  puts $summary [format "  %.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
