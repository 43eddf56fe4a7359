# saone_amo layout picture

source $::env(REPO_DIR)/flow/saone_amo/load.tcl
set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "3_3_place"}]
load_stage $::env(TOP_BUILD)/$stage.odb

# Show cells, banks and pins without the power grid, in a GUI that closes by itself
set ::image_file $::env(TOP_BUILD)/$stage.png
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.45 $::image_file
} false
puts "saone_amo: wrote $::image_file"
