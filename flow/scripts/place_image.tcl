# Picture of the placed design

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# draw the cells and blocks without nets and grid
save_image -resolution 0.25 -display_option {Nets/* false} -display_option {Shape\ Types/* false} \
  $::env(IMAGE_FILE)
puts "image: $::env(IMAGE_FILE)"
