# Power grid

set top_layer $::env(PDN_TOP_LAYER)

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid ends in straps on the top layer of the partition, which are its supply
# pins, and the top joins them from the layer above.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer

# add the rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# add the straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
if {$top_layer eq "M6"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M5 M6}
}

# The SRAM supply pins run along M4, so the M5 straps over a macro take them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
