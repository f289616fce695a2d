# Clock tree completion of the top

# free the port names
# An inner net that carries a port's name but not its pin, as the buffering of
# the step_done output left, reads as a short between the two in the DEF.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_inner"
    puts "ports: the inner net [$bterm getName] renamed"
  }
}

source $::env(FLOW_DIR)/rbs_top/clock_balance.tcl
set ::port_buffer_pass trees
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# free the hold cells
# The pass-through takes its 514 inputs at the mean clock arrival with no minimum
# delay, so each wants tens of ps of hold delay at the fast corner. The hold
# buffer cells, kept out of synthesis as weak drivers, give it in less area than
# plain buffers. The repair after routing does without them, since there it
# sized a repeater of a long wire down to one of them.
unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]

source $::env(FLOW_DIR)/scripts/cts_finish.tcl
set ::port_buffer_pass ports
source $::env(FLOW_DIR)/scripts/port_buffers.tcl

# split the long wires of the test controls
# Their trees are repaired on placement wires, and routing took one hop of the
# scan_en tree, 124 um from the west channel into channel A, to 123 ps. Every wire
# of those trees longer than the channel repeater spacing gets a buffer, with the
# case analysis lifted and every other net held, as in the first repair.
proc control_tree {block} {
  set nets {}
  set buffers {}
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
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $buffers]
}

set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
lassign [control_tree $block] control_nets control_buffers
foreach object [concat $control_nets $control_buffers] {
  $object setDoNotTouch 0
}
unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]
estimate_parasitics -placement
repair_design -max_wire_length $::env(SCAN_CONTROL_MAX_WIRE) -slew_margin $::env(SCAN_CONTROL_SLEW_MARGIN) -verbose
foreach net $held {
  $net setDoNotTouch 0
}
lassign [control_tree $block] control_nets control_buffers
foreach object [concat $control_nets $control_buffers] {
  $object setDoNotTouch 1
}
puts "scan: [llength $control_buffers] buffers of $::env(SCAN_CONTROL_PORTS) after the wire length repair"

# restore the func constraints and legalize
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
