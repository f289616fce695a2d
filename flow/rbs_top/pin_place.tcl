# Top pins

source $::env(FLOW_DIR)/scripts/pin_util.tcl

# The lane and trace pins follow the partition pins, so the strips are placed first.
source $::env(FLOW_DIR)/rbs_top/macro_place.tcl

# Return the centre of the partition pin that a top port drives or is driven by.
proc partition_pin_centre {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
      }
    }
  }
  error "Port $port does not reach a partition pin."
}

# Put each port on its edge level with the partition pin that it joins.
proc place_beside_partition {ports edge layer} {
  foreach port $ports {
    lassign [partition_pin_centre $port] x y
    switch $edge {
      west { set location [list 0 $y] }
      east { set location [list $::die_width $y] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  puts "pins: [llength $ports] on the $edge edge beside their partition pins"
}

set across $::env(PIN_LAYER_HORIZONTAL)
set upright $::env(PIN_LAYER_VERTICAL)
set centre [expr {$::die_width / 2.0}]

# place the lanes and the trace writes
place_beside_partition [ports_matching {lane_*}] west $across
place_beside_partition [ports_matching {trace_*}] east $across

# The core clock enters at the centre of the north edge, at the head of the trunk.
place_ports [ports_matching {cfg_*}] north $upright 6 50
place_ports {core_rst_n core_clk} north $upright [expr {$centre - 3}] [expr {$centre + 1}]
place_ports {step_clk step_rst_n step_stop step_done} north $upright [expr {$centre + 2}] [expr {$centre + 8}]

# The pass-through entry spreads over the rest of the north edge, on both sides of
# the clock, so that its stage fills the whole channel at half the density.
set host_in [ports_matching {host_in_*}]
set half [expr {[llength $host_in] / 2}]
place_ports [lrange $host_in 0 [expr {$half - 1}]] north $upright 54 [expr {$centre - 6}]
place_ports [lrange $host_in $half end] north $upright [expr {$centre + 12}] 204

# place the pass-through exit and the scan ports
place_ports [ports_matching {scan_*}] south $upright 6 40
set host_out [ports_matching {host_out_*}]
place_ports [lrange $host_out 0 [expr {$half - 1}]] south $upright 54 [expr {$centre - 6}]
place_ports [lrange $host_out $half end] south $upright [expr {$centre + 12}] 204

check_all_ports_placed
