# Partition scan chains

# Each top chain runs from its scan_in port through the same chain of every
# partition, in SCAN_PARTITION_ORDER, and then through the top's own flops, which
# the stitching has already joined to scan_out. Where a partition chain ends on
# another clock, a lockup latch on that clock holds its last bit for half a cycle.

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]

proc partition_pin {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} {
    error "scan: [$inst getName] has no pin $name"
  }
  return $pin
}

# Remove the port buffers and channel repeaters that drove only a partition's
# scan input, from the net that lost its load back to the port.
proc remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
      set driver $iterm
    }
    if {$driver eq "NULL"} {
      return $removed
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  return $removed
}

set lockups 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # take the first top flop and the partition inputs off the scan_in net
  set top_inputs {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      lappend top_inputs $iterm
    }
  }
  if {[llength $top_inputs] != 1} {
    error "scan: scan_in\[$chain\] reaches [llength $top_inputs] top flops, not one"
  }
  foreach name $::env(SCAN_PARTITION_ORDER) {
    set pin [partition_pin [$block findInst $name] "scan_in\[$chain\]"]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $pin disconnect
      remove_dead_buffers $net
    }
  }

  # thread the partitions
  set previous $input_net
  foreach name $::env(SCAN_PARTITION_ORDER) {
    set inst [$block findInst $name]
    [partition_pin $inst "scan_in\[$chain\]"] connect $previous
    set output [partition_pin $inst "scan_out\[$chain\]"]
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    set previous [odb::dbNet_create $block "scan_link_${name}_$chain"]
    $output connect $previous

    # a lockup latch behind a chain on another clock
    if {[dict exists $::env(SCAN_PARTITION_CLOCKS) "$name/$chain"]} {
      set clock [dict get $::env(SCAN_PARTITION_CLOCKS) "$name/$chain"]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${name}_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${name}_${chain}_out"]
      [$latch findITerm Q] connect $previous
      set box [$output getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
  }
  [lindex $top_inputs 0] connect $previous
}
puts "scan: $::env(SCAN_CHAINS) chains through [llength $::env(SCAN_PARTITION_ORDER)] partitions, $lockups lockup latches"
detailed_placement
