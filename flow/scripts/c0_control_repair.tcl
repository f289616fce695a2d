# Further rounds of the test control repair, speed grade C0
#
# The test control repair after the clock tree (cts_finish.tcl) repairs the scan_en
# and scan_mode trees in one call and legalizes its buffers after it. On the C0 pack of
# attempt 14 (run 21) that left 22 control pins over the repair's target on the
# placement's own estimate, up to 121 ps at SS. The controls are constant in every
# mode, so no later repair sees their slew, and routed they reached 185 ps at the
# clock gates' test enables. The same repair runs again, each round legalized, with
# every other net held, and the trees are kept as before.

set block [ord::get_db_block]
set control_rounds 3

# the nets and buffers of the test control trees, from the ports through buffers and
# inverters
proc control_trees {block} {
  set nets {}
  set cells {}
  foreach port $::env(SCAN_CONTROL_PORTS) {
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front] > 0} {
      set front [lassign $front net]
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $cells]
}

# the worst slew at the loads of the trees, on the placement's estimate
proc control_worst {nets} {
  set worst 0.0
  set where none
  set count 0
  foreach net $nets {
    set name [string map {[ \\[ ] \\]} [$net getName]]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [format "%.1f ps at %s, over %d loads" $worst $where $count]
}

unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]
for {set round 1} {$round <= $control_rounds} {incr round} {
  lassign [control_trees $block] nets cells
  foreach object [concat $nets $cells] {
    $object setDoNotTouch 0
  }
  set control [dict create]
  foreach net $nets {
    dict set control [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $control [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  puts "scan: control round $round, worst [control_worst $nets]"
  repair_design -slew_margin $::env(SCAN_CONTROL_SLEW_MARGIN) -verbose
  detailed_placement
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# keep the trees, as the first repair does
lassign [control_trees $block] nets cells
foreach object [concat $nets $cells] {
  $object setDoNotTouch 1
}
estimate_parasitics -placement
puts "scan: after [expr {$round - 1}] control rounds, [llength $cells] buffers kept, worst [control_worst $nets]"

# restore the func constraints
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
