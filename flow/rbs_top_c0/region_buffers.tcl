# Region buffers of speed grade C0

# The legalizer keeps every cell that is not a member out of a region. A buffer that
# repair puts among the configuration port's registers was therefore moved out to the
# west channel or past the region's east end, which left a long wire for the next
# repair. The scan_en tree so grew chains of single-load buffers that crossed between
# the two, 653 buffers beside the port, and filled the west channel beside slices 0
# and 1 to over 75% of its area, where global routing failed. Before each legalization,
# a buffer or inverter that repair placed inside one of the listed regions, or whose
# loads all belong to one, joins it.
proc join_region_buffers {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set boxes {}
  foreach name $::env(REGION_BUFFER_REGIONS) {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      error "regions: no group $name"
    }
    dict set groups [$group getName] $group
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} ||
          ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      # The clock tree's buffers stand where the tree put them.
      set clock 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      # An input port's buffer stands at its pin (post_cts.tcl).
      set port_input 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
          set port_input 1
        }
      }
      if {$port_input} {
        continue
      }
      set target ""
      lassign [$inst getLocation] x y
      foreach box $boxes {
        lassign $box group x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
          set target $group
        }
      }
      if {$target ne ""} {
        $target addInst $inst
        incr joined
        set changed 1
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {$load eq $output} {
            continue
          }
          set group [[$load getInst] getGroup]
          if {$group eq "NULL" || ![dict exists $groups [$group getName]] ||
              ($target ne "" && [$group getName] ne [$target getName])} {
            set target NULL
            break
          }
          set target $group
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          set target NULL
        }
      }
      if {$target ne "" && $target ne "NULL"} {
        $target addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "regions: $joined buffers joined the regions of their loads"
}

# join the buffers before every legalization of this session
if {[info commands released_detailed_placement] eq ""} {
  rename detailed_placement released_detailed_placement
  proc detailed_placement {args} {
    join_region_buffers
    released_detailed_placement {*}$args
  }
}
