# Slice ECO for revision B1

source [file join [file dirname [info script]] eco_common.tcl]

# read and time the A0 layout
eco_read_layout
eco_extract {}
eco_read_signoff_parasitics
set touched [dict create]
set figures [eco_timing before]
set a0_cells [lindex [eco_snapshot] 0]
set a0_clock_wires [eco_clock_wires]

# repair, place and route in rounds until B1's targets are met
# Routing the changes can lengthen wires that a round did not touch, so each
# round is timed on extracted wires and the next one repairs what it broke.
set rounds 0
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![eco_met $figures]} {incr round} {
  eco_log "round $round"
  set rounds $round

  # take out the fill once
  if {$round == 1} {
    remove_fillers
  }

  # start an incremental route of the round's changes
  lassign [eco_snapshot] cells nets wires
  global_route -start_incremental

  # repair data slew to the flow's target
  eco_read_mode func
  eco_lift_controls
  set released [eco_release_slow_nets]
  repair_design
  eco_keep $released

  # repair hold in both modes
  # The hold margin is added to the uncertainty, and the repair is given a margin
  # just under zero, so that it pads only the endpoints that miss.
  foreach mode {shift func} {
    eco_read_mode $mode
    set_clock_uncertainty -hold $::env(ECO_HOLD_REPAIR_UNCERTAINTY) [all_clocks]
    repair_timing -hold -hold_margin -0.01 -setup_margin $::env(ECO_SETUP_MARGIN)
  }

  # repair setup that the round took
  eco_read_mode func
  if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
  }

  # place and route the changes
  eco_place $cells
  foreach name [eco_route $cells $nets $wires] {
    dict set touched $name 1
  }
  eco_extract [dict keys $touched]
  set figures [eco_timing "round $round"]
}

# fill the rows and connect the supplies
if {$rounds > 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  eco_extract [dict keys $touched]
}

# report and write B1
set figures [eco_timing after]
if {![eco_met $figures]} {
  eco_fail "timing or slew targets missed after $::env(ECO_ROUNDS) rounds"
}
eco_changes $a0_cells $a0_clock_wires
eco_write
eco_finish
