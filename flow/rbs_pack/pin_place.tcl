# Pack pins

source $::env(FLOW_DIR)/scripts/pin_util.tcl

set across $::env(PIN_LAYER_HORIZONTAL)
set upright $::env(PIN_LAYER_VERTICAL)
set centre [expr {$::die_width / 2.0}]

# Slices 0 and 1 lie to the north and slices 2 and 3 to the south. Their capture
# and fill pins sit at the west end and their records near the middle, as on the
# slice's own edge.
place_ports [ports_matching {cap0_* fill0_*}] north $upright 4 30
place_ports [ports_matching {cap1_* fill1_*}] north $upright 32 58
place_ports [ports_matching {reg_*}] north $upright 60 86
place_ports [ports_matching {step_*}] north $upright 88 93
place_ports {core_rst_n core_clk} north $upright [expr {$centre - 3}] [expr {$centre + 1}]
place_ports [ports_matching {rec0_*}] north $upright [expr {$centre + 3}] [expr {$centre + 28}]
place_ports [ports_matching {rec1_*}] north $upright [expr {$centre + 30}] [expr {$centre + 55}]

place_ports [ports_matching {cap2_* fill2_*}] south $upright 4 30
place_ports [ports_matching {cap3_* fill3_*}] south $upright 32 58
place_ports [ports_matching {scan_*}] south $upright 60 86
place_ports [ports_matching {rec2_*}] south $upright [expr {$centre + 3}] [expr {$centre + 28}]
place_ports [ports_matching {rec3_*}] south $upright [expr {$centre + 30}] [expr {$centre + 55}]

# place the trace writes
place_ports [ports_matching {trace_*}] east $across [expr {$::die_height - 1}] 1

check_all_ports_placed
