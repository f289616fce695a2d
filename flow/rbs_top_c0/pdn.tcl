# Top power grid of speed grade C0

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the supply pins of the die.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# add the channel rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Add the mesh above the partitions. The vias from M6 to M7 and from M8 to M9 get a
# wider cut pitch, because the default arrays break the cut spacing of the PDK; so
# does the stack from the channel rails to M7, which holds a V6 too.
# M8 and M9 carry no signals and are thin, and no strap may be wider than 2 um, so
# they take their widest straps at the densest pitch. At a 21.6 um pitch the drop
# to the partitions' supply pins was 5%.
#
# The drop analysis draws each partition's whole current from its straps at the
# partition's centre line, so the pair of M7 straps straddles that line. At an
# offset of 2.7 um the nearest M7 strap stood 3.8 um from it, and those 3.8 um of
# each slice strap took 15 of the 18 mV of drop.
set strip [[ord::get_db_block] findInst [lindex $::env(STRIP_ORDER) 0]]
set strip_box [$strip getBBox]
set core_box [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set centre [expr {([$strip_box xMin] + [$strip_box xMax]) / 2.0 / $micron}]
set strap_pitch 10.8
set strap_step 0.8
set strap_offset [expr {fmod($centre - $strap_step / 2 - [$core_box xMin] / double($micron), $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 1000) / 1000.0}]
puts "pdn: M7 straps at offset $strap_offset um, around the partitions' centre at $centre um"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $strap_pitch -offset $strap_offset
# C0 draws about 13% more current, which would take the drop over the top's 2% share. M8
# carries no signals, so its straps take the widest width, whose spacing of 1 um sets their
# pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices end in M6 straps, which M7 crosses.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rbs_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# The pack ends in M5 straps, so M6 straps over it join them to M7.
# The drop analysis draws the pack's whole current from one point of its M5 straps, near
# its centre, and the seventh and eighth C0 tops read 2.02% of VSS there, over the top's
# 2%, where the nearest M6 strap of each net stood 1.7 and 2.1 um along the 0.12 um M5
# strap. So a pair of M6 straps straddles the pack's centre line, as the M7 pair does the
# slices'. The offset gives the first strap's centre from the pack's lower edge.
set pack_height [expr {[[[ord::get_db] findMaster rbs_pack] getHeight] / double($micron)}]
set pack_pitch 5.4
set pack_step [expr {0.288 + 0.096}]
set pack_offset [expr {fmod($pack_height / 2.0 - $pack_step / 2.0, $pack_pitch)}]
set pack_offset [expr {round($pack_offset * 1000) / 1000.0}]
puts "pdn: M6 straps over the pack at offset $pack_offset um, around its centre line at [expr {$pack_height / 2.0}] um"
define_pdn_grid -name pack -voltage_domains CORE -macro -cells rbs_pack
add_pdn_stripe -grid pack -layer M6 -width 0.288 -spacing 0.096 -pitch $pack_pitch -offset $pack_offset
add_pdn_connect -grid pack -layers {M5 M6}
add_pdn_connect -grid pack -layers {M6 M7} -cut_pitch 0.078
