# Picture of a layout

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# draw the cells and blocks, and the wires only where asked, without the grid
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set options [list -display_option {Shape\ Types/* false}]
if {![info exists ::env(IMAGE_WIRES)]} {
  lappend options -display_option {Nets/* false}
}
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
