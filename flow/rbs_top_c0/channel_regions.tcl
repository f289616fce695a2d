# Channel regions of speed grade C0

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

# Keep the cells whose names match in one box. Other cells may share it, because the
# buffers of the long pass-through wires and of the ports need the same rows.
proc keep_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "No cells match $patterns for the region $name."
  }

  # Synthesis names only the registers, so the logic in front of them is found by
  # tracing back from each D pin, and from each clock gate's enable, through at most two
  # levels of gates. Left out of the region, the enable logic of the first pass-through
  # stage was placed beside the second stage's ready and sent its result 450 um back.
  set front [$group getInsts]
  set logic 0
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$level == 0 && [[$iterm getMTerm] getName] ni {D ENA}} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] isBlock] || [$gate getGroup] ne "NULL" || [$gate isFixed] ||
            [regexp {^(SDF|DFF|DH|DL|ICG)} [[$gate getMaster] getName]]} {
          continue
        }
        $group addInst $gate
        lappend next $gate
        incr logic
      }
    }
    set front $next
  }
  puts "regions: $count registers and $logic gates kept in $name"
}

# find the channel boxes
# The pass-through stages take the whole width of the north and south channels,
# under the host pins. The configuration port and the reset entry stand in the west
# end of the channel below the first strip, between the configuration pins and the
# register pins of the partitions. The side channels stay free for the port buffers
# of the lanes and trace writes.
set north_edge [[[$block findInst [lindex $::env(STRIP_ORDER) 0]] getBBox] yMax]
set south_edge [[[$block findInst [lindex $::env(STRIP_ORDER) end]] getBBox] yMin]
set north_bottom [expr {$north_edge + $halo}]
set south_top [expr {$south_edge - $halo}]

# Leave ten rows beside the pins out of the regions. The placer keeps other cells out of a
# region, so without the band the port buffers and the flops' output inverters were pushed
# past the partitions into the next channel.
set pin_band [expr {round(10 * 0.27 * [$block getDbUnitsPerMicron])}]
set north_top [expr {[$core yMax] - $pin_band}]
set south_bottom [expr {[$core yMin] + $pin_band}]

# place the channel cells
set first_strip [[$block findInst [lindex $::env(STRIP_ORDER) 0]] getBBox]
set second_strip [[$block findInst [lindex $::env(STRIP_ORDER) 1]] getBBox]
set configuration_right [expr {[$core xMin] + round($::env(CONFIGURATION_WIDTH) * [$block getDbUnitsPerMicron])}]
keep_in_region pass_through_in [list [$core xMin] $north_bottom [$core xMax] $north_top] $::env(PASS_THROUGH_IN_CELLS)
keep_in_region configuration [list [$core xMin] [expr {[$second_strip yMax] + $halo}] $configuration_right \
  [expr {[$first_strip yMin] - $halo}]] $::env(CONFIGURATION_CELLS)
keep_in_region pass_through_out [list [$core xMin] $south_bottom [$core xMax] $south_top] $::env(PASS_THROUGH_OUT_CELLS)
