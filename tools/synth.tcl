# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the cells first and the macros last, because the first library sets the units.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register under its RTL name, constant and equal ones too, so that the
# register checks of the sign-off can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL, package first
set blackboxes [string trim $::env(SYNTH_BLACKBOXES)]
set blackbox_options {}
foreach module $blackboxes {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$::env(SYNTH_RTL)
link_design

# keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# let the constraints source their helpers
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# write the netlist and the reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
puts "synthesis: netlist $out/$top.v"

# count the cells by kind
set counts [dict create all 0 macros 0 boxes 0 flops 0 latches 0 clock_gates 0 logic 0]
set cell_area 0.0
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  dict incr counts all
  if {$name in $blackboxes} {
    dict incr counts boxes
    continue
  }
  if {[string match fakeram* $name]} {
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + [get_property [lindex [get_lib_cells */$name] 0] area]}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    dict incr counts latches
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } else {
    dict incr counts logic
  }
}
set report [open $out/cells.txt w]
puts $report "$top after synthesis"
puts $report [format "  %-28s %8d" "cells, macros included" [dict get $counts all]]
puts $report [format "  %-28s %8d" "macros" [dict get $counts macros]]
if {[dict get $counts boxes] > 0} {
  puts $report [format "  %-28s %8d" "partitions" [dict get $counts boxes]]
}
puts $report [format "  %-28s %8d" "flops" [dict get $counts flops]]
puts $report [format "  %-28s %8d" "latches" [dict get $counts latches]]
puts $report [format "  %-28s %8d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "  %-28s %8d" "logic cells" [dict get $counts logic]]
puts $report [format "  %-28s %8.1f um2" "standard cell area" $cell_area]
close $report
