# Congestion of the placed design

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# route globally
set details $::env(REPORTS_DIR)/3_place_congestion.rpt
utl::redirectFileBegin $::env(REPORTS_DIR)/3_place_congestion.summary
puts "$::env(DESIGN_NAME): global route of the placed design"
global_route -allow_congestion -congestion_report_file $details
utl::redirectFileEnd

# count the congested gcells
set counts [dict create Horizontal 0 Vertical 0]
set source [open $details]
while {[gets $source line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
    dict incr counts $direction
  }
}
close $source
set summary [open $::env(REPORTS_DIR)/3_place_congestion.summary a]
puts $summary "congested gcells: [dict get $counts Horizontal] horizontal, [dict get $counts Vertical] vertical, listed in $details"
close $summary
