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
