# abe_part layout picture

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_place"}]
read_db build/abe_part/$stage.odb
set ::env(QT_QPA_PLATFORM) offscreen

# Draw cells, macros and ports, without the grid
set picture [file normalize build/abe_part/$stage.png]
file delete $picture
save_image -width 560 -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} $picture
if {![file exists $picture]} {
  puts "picture: FAIL, no image written"
  exit 1
}
puts "picture: wrote $picture"
