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
# time the routed rounds on the extraction that sign-off uses
# The router's own extraction splits a long wire into pieces of 50 ohms and spreads
# its capacitance along them. Sign-off's, by OpenROAD on the routed DEF, keeps each
# wire shape as one piece, with its capacitance at the piece's ends, and read up to
# 1.4 times the router's slew on the hops across the partitions. Sign-off's A0 parasitics
# serve only while no wire moves: the rerouted nets took the tracks beside
# untouched hops across slice 0, whose capacitance rose from 13 to 23 fF, and whose
# ends sign-off read at 88.8 ps. So after each round the whole layout is written
# out and extracted by OpenROAD, and every net is timed on that.
proc top_extract {} {
  set def $::eco_results/eco_round.def
  set spef $::eco_results/eco_round.spef
  write_def $def
  set ::env(TOP_EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(TOP_EXTRACT_DEF) $def
  set ::env(TOP_EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -threads 1 -exit $::top_extract_script >& $::eco_results/eco_round_extract.log
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  file delete $def $spef
  set ::top_bound $::top_extracted_bound
}

# data pins over the bound
# On the A0 layout the bound is ECO_DATA_BOUND, on sign-off's own parasitics. Once
# the rounds are timed on OpenROAD's extraction of the routed DEF, it is lower:
# on the routed B1 top, sign-off read up to 1.09 times that extraction's slew on
# the pins over 70 ps, through its own via resistances.
proc top_slew_over {} {
  set over {}
  foreach pin [eco_data_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::top_bound} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

# judge a round: eco_met on timing, and the data slew against the bound in use
proc top_met {figures over} {
  expr {[eco_met [dict replace $figures slew 0.0]] && [llength $over] == 0}
}

proc top_timing {label} {
  set figures [eco_timing $label]
  eco_lift_controls
  set over [top_slew_over]
  eco_log [format "%s: %d data pins over %.0f ps" $label [llength $over] $::top_bound]
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    eco_log [format "  %-72s slew %6.1f" {*}$entry]
  }
  eco_read_mode func
  return [list $figures $over]
}

set top_extract_script [file join [file dirname [info script]] top_extract.tcl]
set top_bound $::env(ECO_DATA_BOUND)
set top_extracted_bound 77.0
lassign [top_timing before] figures over
set a0_cells [lindex [eco_snapshot] 0]
set a0_clock_wires [eco_clock_wires]

# repair, place and route in rounds until B1's targets are met
# Routing the changes can lengthen wires that a round did not touch, so each
# round is timed on extracted wires and the next one repairs what it broke.
create_ndr -name eco_wide -width *2 -spacing *2
create_ndr -name eco_hop -spacing {M7 *3}
set rounds 0
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![top_met $figures $over]} {incr round} {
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

  # keep every cell at its size, so that repair buffers the nets over the target
  # Sized up, a cell in the crowded channels is legalized away from its place: on the
  # A0 top of run 24 a BUFx5 of the scan_en tree beside the configuration port moved
  # 12.7 um and a BUFx12f of the north channel 8.9 um, against the ECO's 5 um.
  set held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  repair_design
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  eco_keep $released

  # size up the drivers of the hops that stay over the bound
  # A hop across a partition has no room for a buffer, and repair left the BUFx16f
  # that drives 98 um across the pack at 93.5 ps. Such a driver takes the
  # strongest buffer of its Vt. A net that the round's repair has changed waits for
  # the next round, which times it placed and routed: on the A0 top of run 24 the
  # repair gave net17991 a buffer whose input read 126 ps before it was placed, and
  # the BUFx24 that the net's driver then took was legalized 12.85 um away.
  # A hop first routes again with triple spacing on M7, away from the neighbours that
  # its capacitance comes from, and its driver is sized only if it stays over the
  # bound: on the same top the hop from channel_repeater_185 across the pack, whose
  # fixed driver is already the strongest, read 85.4 ps at SS in the sign-off, and a
  # BUFx12f of the north channel sized for 77.04 ps at its load was legalized 12 um
  # away.
  set block [ord::get_db_block]
  set nets_now [lindex [eco_snapshot] 1]
  foreach entry [top_slew_over] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $entry 0]]]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [dict get $nets_now $name]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_property $driver instance]]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([LR])$} $master -> vt]} {
        continue
      }
      # A hop that a round widened because its repair changed it takes the hop rule
      # instead: on the B1 top of run 26 the hop from channel_repeater_697 across the
      # pack, widened after repair put a buffer at its far end, read 87.4 ps with its
      # BUFx24 driver, round after round.
      set hop [$block findNet $name]
      set rule [$hop getNonDefaultRule]
      if {$rule eq "NULL" || [$rule getName] ne "eco_hop"} {
        assign_ndr -ndr eco_hop -net $name
        if {[$hop getWire] ne "NULL"} {
          odb::dbWire_destroy [$hop getWire]
        }
        eco_log "routing $name again with the rule eco_hop, [lindex $entry 1] ps at [lindex $entry 0]"
        continue
      }
      if {$master eq "BUFx24_ASAP7_75t_$vt"} {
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

  # size up the port buffers of outputs short of the setup margin
  # An output's path is mostly the partition's clock-to-output, whose arc grows with
  # its load, and setup repair took back every step on it: on the B1 top of run 26,
  # trace_addr[22] stayed 4.8 ps at SS against the 5 ps margin, behind a BUFx3 port
  # buffer, where a BUFx6f gave 9.3 ps. Each such buffer takes the buffer of its Vt
  # that gives its port the most slack at SS, and keeps its size if none gains.
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 100 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set port [get_ports -quiet [get_full_name [get_property $path endpoint]]]
    if {$port eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $driver instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([LR])$} $master -> vt]} {
      continue
    }
    set best $master
    set best_slack [get_property $path slack]
    foreach size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
      replace_cell [$inst getName] ${size}_ASAP7_75t_$vt
      set slack [get_property [find_timing_paths -path_delay max -corner SS -to $port] slack]
      if {$slack > $best_slack} {
        set best ${size}_ASAP7_75t_$vt
        set best_slack $slack
      }
    }
    replace_cell [$inst getName] $best
    if {$best ne $master} {
      eco_log [format "sized %s from %s to %s for %s, %.1f ps at SS" [$inst getName] $master $best \
        [get_full_name $port] $best_slack]
    }
  }

  # place the changes
  eco_place $cells

  # widen the long nets of the round
  # The rounds see a net that they route only through the flow's extraction,
  # which reads up to a third less slew than sign-off on a long net, so every
  # changed data net that spans more than ECO_LONG_NET is routed wide.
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
  eco_route $cells $nets $wires
  top_extract
  lassign [top_timing "round $round"] figures over
}

# fill the rows and connect the supplies
if {$rounds > 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  top_extract
  # the router's own extraction of the final layout, for the SPEF files of B1
  eco_extract {}
}

# report and write B1
lassign [top_timing after] figures over
if {![top_met $figures $over]} {
  eco_fail "timing or slew targets missed after $::env(ECO_ROUNDS) rounds"
}
eco_changes $a0_cells $a0_clock_wires
eco_write
eco_finish
