# picture of a block for the documents: macros, pins and wires, with the placement density
# unless IMAGE_DENSITY is 0 (a routed top, whose wires it would hide)
read_db $::env(IMAGE_DB)
set density true
if {[info exists ::env(IMAGE_DENSITY)] && $::env(IMAGE_DENSITY) eq "0"} {
  set density false
}
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Placement Density} $density] \
  $::env(IMAGE_PNG)
