# Top ECO for revision B1

source [file join [file dirname [info script]] eco_common.tcl]

# read and time the A0 layout
# The partitions are read from their B1 timing views. The M8 and M9 straps take
# the extraction rules' resistance, which the platform leaves at zero.
foreach library [concat $::env(WC_LIB_FILES) $::env(TC_LIB_FILES) $::env(BC_LIB_FILES)] {
  if {[string match */views/* $library]} {
    eco_log "partition view $library"
  }
}
eco_read_layout
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
eco_extract {}
eco_read_signoff_parasitics
set touched [dict create]
set figures [eco_timing before]
set a0_cells [lindex [eco_snapshot] 0]
set a0_clock_wires [eco_clock_wires]

# repair, place and route in rounds until B1's targets are met
# Routing the changes can lengthen wires that a round did not touch, so each
# round is timed on extracted wires and the next one repairs what it broke.
create_ndr -name eco_wide -width *2 -spacing *2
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

  # size up the drivers of the hops that stay over the bound
  # A hop across a partition has no room for a buffer, and repair left the BUFx16f
  # that drives 98 um across the pack at 93.5 ps. Such a driver takes the
  # strongest buffer of its Vt.
  foreach entry [lindex [eco_worst_slew] 2] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $entry 0]]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_property $driver instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([LR])$} $master -> vt] || $master eq "BUFx24_ASAP7_75t_$vt"} {
        continue
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
      $inst setDoNotTouch $kept
      eco_log "sized [$inst getName] from $master to BUFx24_ASAP7_75t_$vt, [lindex $entry 1] ps at [lindex $entry 0]"
    }
  }

  # Untouched hops are left as routed. Routed wide, the hop from channel_repeater_369
  # across the pack went from 76.6 to 92.6 ps, because the wide rule found no room
  # on M7 there and took 186 pieces of M6 between the pack's supply straps.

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

  # place the changes
  eco_place $cells

  # widen the long nets of the round
  # The rounds see a net that they route only through the flow's extraction,
  # which reads up to a third less slew than sign-off on a long net, so every
  # changed data net that spans more than ECO_LONG_NET is routed wide.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach name [eco_changed_nets $cells $nets] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span > $::env(ECO_LONG_NET)} {
      assign_ndr -ndr eco_wide -net $name
      eco_log [format "widened %s, %.0f um across" $name $span]
    }
  }

  # route the changes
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
