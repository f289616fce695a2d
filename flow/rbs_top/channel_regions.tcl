# Channel regions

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
  # tracing back from each D pin through at most two levels of gates.
  set front [$group getInsts]
  set logic 0
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$level == 0 && [[$iterm getMTerm] getName] ne "D"} {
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
# The pass-through stages stand under the host pins, east of the centre line, and the
# configuration port and the reset entry west of it.
set north_edge [[[$block findInst [lindex $::env(STRIP_ORDER) 0]] getBBox] yMax]
set south_edge [[[$block findInst [lindex $::env(STRIP_ORDER) end]] getBBox] yMin]
set north_bottom [expr {$north_edge + $halo}]
set south_top [expr {$south_edge - $halo}]
set split [expr {([$core xMin] + [$core xMax]) / 2}]

# place the channel cells
keep_in_region pass_through_in [list $split $north_bottom [$core xMax] [$core yMax]] $::env(PASS_THROUGH_IN_CELLS)
keep_in_region configuration [list [$core xMin] $north_bottom $split [$core yMax]] $::env(CONFIGURATION_CELLS)
keep_in_region pass_through_out [list $split [$core yMin] [$core xMax] $south_top] $::env(PASS_THROUGH_OUT_CELLS)
