# Picture of the placed design

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# draw the cells and blocks without nets and grid
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/* false} -display_option {Shape\ Types/* false} \
  $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
