# Clock tree preparation

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# Estimate the clock wires on M5, where the tree is routed, since the platform's
# clock estimate is more than twice the resistance of that layer.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the flops. They join a leaf of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off before the tree"

# open the SRAM pin channels
# Through placement the density limits kept the channels empty rather than half
# full. They are removed, so that the hold buffers and the SRAM clock buffers can
# use the room that was kept for them.
set channels 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr channels
  }
}
puts "clock: $channels pin channel density limits removed"
