# Clock tree completion of speed grade C0

source $::env(FLOW_DIR)/rbs_top/post_cts.tcl

# build the test control trees anew
# Repaired round by round, a tree kept the topology of its first buffers. The seventh
# C0 top routed eight scan_en nets over 100 um, each from a buffer at the configuration
# region's east end back to one in the west channel, up to 262.5 ps at SS. On the tenth
# (run 21), placement had strung 35 buffers along scan_mode, one of them later sized
# down to a delay cell that drove two loads 116 um apart in the channel between slices 0
# and 1, 250.1 ps at SS. The buffers of both trees are removed and each whole net is
# repaired at once, with every other net held, so that each tree branches where its
# loads are.
proc control_tree {block port} {
  set nets {}
  set buffers {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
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
  return [list $nets $buffers]
}

set block [ord::get_db_block]
set control_ports {scan_en scan_mode}

# The hold cells, freed for the hold repair of the completion above, are barred again:
# the repair of the eleventh C0 top (run 22) built its new scan_en tree with an HB1xp67
# that drove a buffer 55 um away, 616.5 ps at SS.
set_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
foreach port $control_ports {
  lassign [control_tree $block $port] control_nets control_buffers
  set names {}
  foreach object [concat $control_nets $control_buffers] {
    $object setDoNotTouch 0
  }
  foreach inst $control_buffers {
    lappend names [$inst getName]
  }
  if {[llength $names] == 0} {
    error "scan: no buffer found on $port"
  }
  remove_buffers {*}$names
  puts "scan: [llength $names] buffers of $port removed"
}

# repair the bare nets with every other net held
set bare {}
foreach port $control_ports {
  lappend bare [[$block findBTerm $port] getNet]
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $bare} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Each legalization lets the new buffers among the configuration port's registers join
# its region, which leaves a long wire to each of them from outside; the next round
# buffers that wire. After two rounds the eleventh C0 top still had a scan_en buffer in
# the west channel that drove two such buffers 84 um away, 121.3 ps at SS once routed
# (run 22), so four rounds are made.
unset_case_analysis [get_ports $control_ports]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(SCAN_CONTROL_MAX_WIRE) -slew_margin $::env(SCAN_CONTROL_SLEW_MARGIN) -verbose
  detailed_placement
}
foreach net $held {
  $net setDoNotTouch 0
}

# keep the new trees
foreach port $control_ports {
  lassign [control_tree $block $port] control_nets control_buffers
  foreach object [concat $control_nets $control_buffers] {
    $object setDoNotTouch 1
  }
  puts "scan: [llength $control_buffers] buffers of $port after the new repair"
}

# input port buffers at their pins
# The configuration inputs' pins stand on the north edge and their registers in the
# region below slice 0, and the region took in each port's buffer, since its loads all
# stood there: on the eleventh C0 top (run 22) 34 input ports drove over 30 um of wire to
# their buffers, up to 109.6 um, the pin's outside driver alone, 94.3 ps at SS, and the
# repairs may not change a port's own net. Such a buffer leaves its region and moves to
# its pin, so that it drives the long wire, which the repairs may then buffer.
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::env(CLOCK_PORTS) ||
      [$bterm getName] in $control_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set pin [$bterm getBBox]
  lassign [$inst getLocation] x y
  if {abs([$pin xMin] - $x) + abs([$pin yMin] - $y) <= $::env(PORT_BUFFER_REACH) * $micron} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "ports: $moved input buffers moved to their pins"

# restore the func constraints and legalize
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
