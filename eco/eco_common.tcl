# ECO procedures

set eco_corners {SS TT FF}
set eco_results $::env(RESULTS_DIR)
set eco_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set eco_report [open $::env(ECO_REPORT) w]
set eco_failures {}

proc eco_log {line} {
  puts "eco: $line"
  puts $::eco_report $line
  flush $::eco_report
}

proc eco_fail {line} {
  eco_log "FAIL $line"
  lappend ::eco_failures $line
}

# read the libraries of every corner and the A0 layout
proc eco_read_layout {} {
  define_corners {*}$::eco_corners
  foreach corner $::eco_corners variable {WC_LIB_FILES TC_LIB_FILES BC_LIB_FILES} {
    foreach library $::env($variable) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(ECO_BASE_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# extract the routed wires and time them
# The timer takes extracted wires only from a SPEF file, so each extraction is
# written and read back. Where sign-off's parasitics of the A0 layout are given,
# only the nets that the ECO changed are read from the flow's extraction.
proc eco_extract {nets} {
  set spef $::eco_results/eco_extracted.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
  if {$::eco_parasitics eq ""} {
    write_spef $spef
  } elseif {[llength $nets] > 0} {
    write_spef -nets $nets $spef
  } else {
    return
  }
  read_spef $spef
}

# read sign-off's parasitics of the A0 layout, one file for each corner
# Sign-off's extraction read up to 57% more slew than the flow's on long wires
# with few segments, such as the top's channel repeater hops.
proc eco_read_signoff_parasitics {} {
  if {$::eco_parasitics eq ""} {
    eco_log "parasitics: the flow's extraction"
    return
  }
  foreach corner $::eco_corners {
    read_spef -corner $corner $::eco_parasitics/$corner.spef
  }
  eco_log "parasitics: $::eco_parasitics, and the flow's extraction of the nets that the ECO changes"
}

# read one mode with the B1 overlay and the flow's slew target
# The port budgets take their reference from the clock latencies, so the wires
# are read before the constraints.
proc eco_read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_[string toupper $mode]_SDC)
  read_sdc $::env(ECO_OVERLAY_SDC)
  set_propagated_clock [all_clocks]
  set_max_transition $::env(ECO_DATA_TRANSITION) [current_design]
  set ::eco_mode $mode
}

# lift the case analysis of the test controls
# scan_en and scan_mode are constant in every mode, so the timer gives their
# trees no slew, while sign-off judges it. Slew is measured and repaired with
# their case analysis lifted.
proc eco_lift_controls {} {
  unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]
}

# find the data pins, clock networks and clock ports left out
proc eco_data_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend pins $port
    }
  }
  return $pins
}

# measure the worst data transition
proc eco_worst_slew {} {
  set worst 0.0
  set worst_pin none
  set over {}
  foreach pin [eco_data_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $::env(ECO_DATA_BOUND)} {
      lappend over [list [get_full_name $pin] $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $over]
}

# list the ten worst hold endpoints at FF, with setup slack at SS
# Of the 100 worst, the ten with the least setup slack are listed too, since a
# hold buffer there costs the setup that is left.
proc eco_worst_hold {label} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    set setup [find_timing_paths -path_delay max -corner SS -to $endpoint]
    set setup [expr {$setup eq "" ? "inf" : [get_property [lindex $setup 0] slack]}]
    lappend ends [list [get_full_name $endpoint] [get_property $path slack] $setup]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 99]
  foreach {title order} {"ten worst hold endpoints" 1 "ten least setup slacks of the 100 worst hold endpoints" 2} {
    eco_log "$label: $title in $::eco_mode at FF, with setup slack at SS"
    foreach end [lrange [lsort -real -index $order $ends] 0 9] {
      eco_log [format "  %-72s hold %6.1f  setup %7.1f" {*}$end]
    }
  }
}

# report timing in both modes at every corner, and the worst data slew
# Returns the figures that the rounds are judged by.
proc eco_timing {label} {
  set figures [dict create hold_FF inf setup_SS inf setup inf]
  foreach mode {func shift} {
    eco_read_mode $mode
    foreach corner $::eco_corners {
      set setup [worst_slack -max -corner $corner]
      set hold [worst_slack -min -corner $corner]
      eco_log [format "%s: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $mode $corner \
        $setup [total_negative_slack -max -corner $corner] $hold [total_negative_slack -min -corner $corner]]
      dict set figures setup [expr {min([dict get $figures setup], $setup)}]
      if {$corner eq "SS"} {
        dict set figures setup_SS [expr {min([dict get $figures setup_SS], $setup)}]
      }
      if {$corner eq "FF"} {
        dict set figures hold_FF [expr {min([dict get $figures hold_FF], $hold)}]
      }
    }
    eco_worst_hold $label
  }
  eco_read_mode func
  eco_lift_controls
  lassign [eco_worst_slew] slew pin over
  eco_log [format "%s: worst data transition %.1f ps at %s, %d pins over %s ps" $label $slew $pin [llength $over] \
    $::env(ECO_DATA_BOUND)]
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    eco_log [format "  %-72s slew %6.1f" {*}$entry]
  }
  dict set figures slew $slew
  eco_read_mode func
  return $figures
}

# judge a round against B1's targets
proc eco_met {figures} {
  expr {[dict get $figures hold_FF] >= $::env(ECO_HOLD_MARGIN) && [dict get $figures slew] <= $::env(ECO_DATA_BOUND) &&
    [dict get $figures setup_SS] >= $::env(ECO_SETUP_MARGIN) && [dict get $figures setup] >= 0}
}

# note the wire length of every clock net
proc eco_clock_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set wires [$net getName] [[$net getWire] getLength]
    }
  }
  return $wires
}

# note every cell, and the pins and wire length of every signal net
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set wires [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [[$net getWire] getLength]
    }
  }
  return [list $cells $nets $wires]
}

# release the kept nets and drivers whose data transition is over the target
# Port buffers, repeaters and the test control trees are kept from repairs, but
# one that breaks the slew target must still be sized or buffered.
proc eco_release_slow_nets {} {
  set released {}
  foreach pin [eco_data_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_DATA_TRANSITION)} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set objects [list [sta::sta_to_db_net $net]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend objects [sta::sta_to_db_inst [get_property $driver instance]]
    }
    foreach object $objects {
      if {[$object isDoNotTouch] && $object ni $released} {
        $object setDoNotTouch 0
        lappend released $object
        eco_log "released [$object getName] for the slew repair"
      }
    }
  }
  return $released
}

proc eco_keep {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# widen the nets that the repair left over the slew target
# A hop across a partition strip, where no cell can stand, is given wires of
# double width and spacing, and is routed again. Wide wires suit the top's
# channels only: in the pack two of them held up routing.
proc eco_widen_slow_nets {nets} {
  set repaired [lindex [eco_snapshot] 1]
  set widened {}
  foreach pin [eco_data_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_DATA_TRANSITION)} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set net [sta::sta_to_db_net $net]
    set name [$net getName]
    if {![dict exists $nets $name] || ![dict exists $repaired $name] ||
        [dict get $nets $name] ne [dict get $repaired $name] || [$net getSigType] eq "CLOCK" ||
        [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    assign_ndr -ndr eco_wide -net $name
    odb::dbWire_destroy [$net getWire]
    lappend widened $name
    eco_log [format "widened %s, %.1f ps at %s" $name $slew [get_full_name $pin]]
  }
  return $widened
}

# legalize the new and resized cells only
# Every cell that the round left as it was is locked, so that legalization moves
# only the cells that changed.
proc eco_place {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells [$inst getName]]} {
      continue
    }
    if {[dict get $cells [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# find the nets whose pins changed, moved or were resized
proc eco_changed_nets {cells nets} {
  set block [ord::get_db_block]
  set changed [dict create]
  lassign [eco_snapshot] cells_now nets_now
  dict for {name pins} $nets_now {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name cell} $cells_now {
    if {[dict exists $cells $name] && [dict get $cells $name] eq $cell} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# route the changed nets again, and return them with the nets that routing moved
# Routing a changed block can stop on a pin that it finds no way into, on a net
# that the ECO did not touch. The wires of the nets that the error names are then
# removed too, and routing runs again.
proc eco_route {cells nets wires} {
  set block [ord::get_db_block]
  set changed [eco_changed_nets $cells $nets]
  set removed 0
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  eco_log "[llength $changed] nets changed, $removed wires removed"
  global_route -end_incremental
  set drc $::eco_results/eco_drc.rpt
  for {set attempt 1} {[catch {detailed_route -output_drc $drc} message]} {incr attempt} {
    if {$attempt > 2} {
      error "detailed routing failed: $message"
    }
    set removed 0
    foreach word [regexp -all -inline {[^\s'"]+} $message] {
      set net [$block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    eco_log "detailed routing stopped, routing again after removing $removed more wires: $message"
    if {$removed == 0} {
      error "detailed routing failed on no net of the design: $message"
    }
  }
  if {[file exists $drc] && [file size $drc] > 0} {
    eco_fail "detailed routing left violations, see $drc"
  }
  set antennas [check_antennas -report_file $::eco_results/eco_antennas.rpt]
  if {$antennas > 0} {
    eco_fail "$antennas antenna violations, see $::eco_results/eco_antennas.rpt"
  }
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open > 0} {
    eco_fail "$open nets left without wires"
  }
  set moved 0
  set listed [dict create]
  foreach name $changed {
    dict set listed $name 1
  }
  dict for {name length} [lindex [eco_snapshot] 2] {
    if {![dict exists $listed $name] && (![dict exists $wires $name] || [dict get $wires $name] != $length)} {
      lappend changed $name
      incr moved
    }
  }
  eco_log "$moved more nets moved by routing"
  return $changed
}

# count the cells that B1 added, resized or removed, and the largest move
proc eco_changes {a0_cells a0_clock_wires} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set logic 0
  dict for {name cell} $a0_cells {
    set master [[ord::get_db] findMaster [lindex $cell 0]]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* [$master getName]]} {
      incr logic
    }
  }
  set added 0
  set resized 0
  set largest 0.0
  set largest_cell none
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $a0_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $a0_cells $name] a0_master x y
    if {$a0_master ne [$master getName]} {
      incr resized
    }
    lassign [$inst getLocation] new_x new_y
    set move [expr {(abs($new_x - $x) + abs($new_y - $y)) / $micron}]
    if {$move > $largest} {
      set largest $move
      set largest_cell $name
    }
  }
  set removed 0
  dict for {name cell} $a0_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name] && ![string match DECAP* [lindex $cell 0]]} {
      incr removed
    }
  }
  set rerouted 0
  dict for {name length} [eco_clock_wires] {
    set a0_length [expr {[dict exists $a0_clock_wires $name] ? [dict get $a0_clock_wires $name] : 0}]
    if {$a0_length != $length} {
      incr rerouted
      eco_log [format "  clock net %s rerouted, %.2f um long in A0, %.2f um in B1" $name [expr {$a0_length / $micron}] \
        [expr {$length / $micron}]]
    }
  }
  eco_log "clock nets: $rerouted of [dict size $a0_clock_wires] rerouted by the router"
  set share [expr {100.0 * ($added + $resized) / $logic}]
  eco_log [format "cells: %d added, %d resized, %d removed, of %d A0 standard cells (%.2f%%, limit %s%%)" \
    $added $resized $removed $logic $share $::env(ECO_MAX_CHANGE_PCT)]
  eco_log [format "largest move: %.2f um (%s), limit %s um" $largest $largest_cell $::env(ECO_MAX_DISPLACEMENT)]
  if {$share > $::env(ECO_MAX_CHANGE_PCT)} {
    eco_fail "cells changed: [format %.2f $share]% of the A0 standard cells"
  }
  if {$largest > $::env(ECO_MAX_DISPLACEMENT)} {
    eco_fail "cell $largest_cell moved [format %.2f $largest] um"
  }
}

# write the B1 database, DEF, netlist and the parasitics of every corner
# Routing obstructions are left out of the DEF, as in the A0 final stage.
proc eco_write {} {
  write_db $::eco_results/6_final.odb
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::eco_results/6_final.v
  foreach corner $::eco_corners {
    write_spef $::eco_results/6_final_$corner.spef
  }
  write_spef $::eco_results/6_final.spef
  file delete $::eco_results/eco_extracted.spef
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $::eco_results/6_final.def
}

# end with the verdict, which the build judges once the GDS is written
proc eco_finish {} {
  if {[llength $::eco_failures] > 0} {
    eco_log "B1: [llength $::eco_failures] targets missed"
  } else {
    eco_log "B1: every target met"
  }
  close $::eco_report
}
