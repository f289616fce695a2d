# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "The design has no scan_en port."
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Each flop becomes the scan flop of the same size, edge and flavour, under the same
# name. Until the chains are stitched, SI takes the flop's own output, which loads
# every output as a chain will and leaves no scan input untimed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
    if {[regexp {^(DFF|DH|DL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "No scan twin of $master_name in the libraries."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $connections QN]
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
puts "scan: [llength $kept] registers without a scan twin"
foreach item $kept {
  puts "scan:   $item"
}
