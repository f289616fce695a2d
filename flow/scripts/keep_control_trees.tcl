# Test control trees kept whole

# The clock tree completion keeps the buffers and inverters of the scan_en and
# scan_mode trees, but its pattern misses the clock inverters (CKINV*) that the
# slew repair also uses. A later repair then sized one of those down, and its
# wire to 25 scan enables rose to 330 ps. Every buffer and inverter of the trees
# is kept here.
set block [ord::get_db_block]
set kept 0
foreach port $::env(SCAN_CONTROL_PORTS) {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "scan: $kept more cells of the $::env(SCAN_CONTROL_PORTS) trees kept"
