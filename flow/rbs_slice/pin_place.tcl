# Slice pins

source $::env(FLOW_DIR)/scripts/pin_util.tcl

# place the lanes, lane 0 north
set lane_height [expr {$::die_height / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set ports [list lane_ready\[$lane\] lane_valid\[$lane\]]
  for {set bit [expr {32 * $lane + 31}]} {$bit >= 32 * $lane} {incr bit -1} {
    lappend ports lane_data\[$bit\]
  }
  set top [expr {$::die_height - $lane * $lane_height}]
  place_ports $ports west $::env(PIN_LAYER_HORIZONTAL) $top [expr {$top - $lane_height}]
}

# Everything else faces the pack. The clock sits at the centre, below the end of
# the trunk, and the records beside it, below the corner-turn.
set centre [expr {$::die_width / 2.0}]
place_ports [ports_matching {reg_*}] south $::env(PIN_LAYER_VERTICAL) 6 40
place_ports [ports_matching {cap_* fill_*}] south $::env(PIN_LAYER_VERTICAL) 44 84
place_ports {core_rst_n core_clk} south $::env(PIN_LAYER_VERTICAL) [expr {$centre - 3}] [expr {$centre + 1}]
place_ports [ports_matching {rec_*}] south $::env(PIN_LAYER_VERTICAL) [expr {$centre + 3}] [expr {$centre + 35}]
place_ports [ports_matching {scan_*}] south $::env(PIN_LAYER_VERTICAL) 150 184

check_all_ports_placed
