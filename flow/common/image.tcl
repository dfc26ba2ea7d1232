# picture of the placed block for the documents: macros, pins and the placement density
read_db $::env(IMAGE_DB)
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_PNG)
