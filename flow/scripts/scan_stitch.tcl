# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# follow a clock net back through buffers and gates to its port
proc clock_port {net} {
  while {1} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
}

# collect the scan flops at their centres, by clock
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# share the chains among the clocks
# A chain never joins flops of two clocks, so that no shift path crosses clocks.
# Each clock gets chains in proportion to its flops, and at least one.
set sizes {}
dict for {clock members} $domains {
  lappend sizes [list $clock [llength $members]]
}
set clocks [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
if {[llength $clocks] > $chain_count} {
  error "scan: [llength $clocks] clocks for $chain_count chains"
}
set shares [dict create]
set spare $chain_count
foreach clock [lrange $clocks 1 end] {
  set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $clock]] / $flop_count))}]
  dict set shares $clock $share
  incr spare -$share
}
dict set shares [lindex $clocks 0] $spare

# order one chain
# Each chain runs north along the west half of its band and back south along the
# east half, so both of its ends lie near the scan pins on the south edge.
proc order_chain {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# split the flops of each clock into bands of equal count from west to east
set chains {}
foreach clock $clocks {
  set members [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $members]
  set share [dict get $shares $clock]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $count / $share}]
    set last [expr {($band + 1) * $count / $share - 1}]
    lappend chains [order_chain [lrange $members $first $last]]
  }
  puts "scan: $count flops on $clock in $share chains"
}

# find the port and its net
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The ASAP7 scan flops have only QN, so each flop shifts the inverse of the one
# before it and a chain inverts at every odd position.
set buffer_master [$db findMaster $::env(SCAN_OUTPUT_BUFFER)]
set synchronizer_pattern $::env(SCAN_CHAIN_END_EXCLUDE)
set moved_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # keep a synchronizer's first stage off the chain's end
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [string match $synchronizer_pattern [[lindex $members $last 0] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$last != [llength $members] - 1} {
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    incr moved_ends
  }

  # join scan_in to the first flop, then each flop to the next
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set flop [lindex $member 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # replace the tie on scan_out by a buffer from the last flop
  set output_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [lindex $last 1] [lindex $last 2]
  $buffer setPlacementStatus PLACED
}

set lengths [lmap members $chains {llength $members}]
puts "scan: $flop_count flops stitched into $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan: $moved_ends chain ends moved off a synchronizer first stage"
