# Clock tree completion of speed grade C0

source $::env(FLOW_DIR)/rbs_top/post_cts.tcl

# build the scan_en tree anew
# Repaired round by round, the tree kept the topology of its first buffers, and the
# seventh C0 top routed eight of its nets over 100 um, each from a buffer at the
# configuration region's east end back to one in the west channel, up to 262.5 ps at
# SS. Its buffers are removed and the whole net is repaired at once, with every other
# net held, so that the tree branches where its loads are.
proc scan_enable_tree {block} {
  set nets {}
  set buffers {}
  set front [list [[$block findBTerm scan_en] getNet]]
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
lassign [scan_enable_tree $block] enable_nets enable_buffers
set names {}
foreach object [concat $enable_nets $enable_buffers] {
  $object setDoNotTouch 0
}
foreach inst $enable_buffers {
  lappend names [$inst getName]
}
if {[llength $names] == 0} {
  error "scan: no buffer found on scan_en"
}
remove_buffers {*}$names
puts "scan: [llength $names] buffers of scan_en removed"

# repair the bare net with every other net held
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ne [[$block findBTerm scan_en] getNet]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(SCAN_CONTROL_MAX_WIRE) -slew_margin $::env(SCAN_CONTROL_SLEW_MARGIN) -verbose
  detailed_placement
}
foreach net $held {
  $net setDoNotTouch 0
}

# keep the new tree
lassign [scan_enable_tree $block] enable_nets enable_buffers
foreach object [concat $enable_nets $enable_buffers] {
  $object setDoNotTouch 1
}
puts "scan: [llength $enable_buffers] buffers of scan_en after the new repair"

# restore the func constraints and legalize
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
