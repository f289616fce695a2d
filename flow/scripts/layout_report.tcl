# Timing and cell report of a layout stage

set stage $::env(LAYOUT_STAGE)

# read both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# estimate the wires, or read those extracted from the routed layout
proc read_parasitics {} {
  if {$::env(LAYOUT_PARASITICS) eq "extracted"} {
    read_spef $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).spef
  } else {
    estimate_parasitics -$::env(LAYOUT_PARASITICS)
  }
}

set report $::env(REPORTS_DIR)/${stage}_timing.txt
set summary [open $::env(REPORTS_DIR)/${stage}_timing.summary w]
utl::redirectFileBegin $report
set ::clock_tree_built 1

# The port budgets take their reference register from the clock latencies, so the
# wires are read before the constraints.
read_parasitics

# time each mode at each corner
foreach {mode sdc} [list func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "== $mode"
  foreach corner $::env(CORNERS) {
    puts "-- $mode $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
    puts $summary [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $::env(DESIGN_NAME) $mode $corner [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -digits 1
  report_check_types -max_slew -violators -digits 1
}

# report the tree
report_clock_latency -digits 1
utl::redirectFileEnd

# count the cells by kind
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts [dict create cells 0 clock 0 hold 0]
set areas [dict create cells 0.0 clock 0.0 hold 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set kinds cells
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    lappend kinds clock
  }
  if {[string match hold* [$inst getName]]} {
    lappend kinds hold
  }
  foreach kind $kinds {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}
puts $summary [format "%s %s: %d standard cells, %.1f um2; %d clock buffers, %.1f um2; %d hold buffers, %.1f um2" \
  $::env(DESIGN_NAME) $stage [dict get $counts cells] [dict get $areas cells] [dict get $counts clock] \
  [dict get $areas clock] [dict get $counts hold] [dict get $areas hold]]
close $summary
