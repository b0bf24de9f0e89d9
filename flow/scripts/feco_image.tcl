# Picture of the functional ECO's region (make feco-image): the database EVR_IMAGE_DB, cell outlines and
# names without routing, over the frame EVR_IMAGE_FRAME (a file with x0 y0 x1 y1 in microns), with the
# cells listed in EVR_IMAGE_CELLS highlighted. Written to EVR_IMAGE_PNG.
read_db $::env(EVR_IMAGE_DB)
set ::evr_names [split [string trim [read [open $::env(EVR_IMAGE_CELLS)]]] "\n"]
set ::evr_frame [string trim [read [open $::env(EVR_IMAGE_FRAME)]]]
puts "feco image: [llength $::evr_names] cells highlighted over $::evr_frame um"
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  foreach name $::evr_names {
    if { $name ne "" } {
      gui::highlight_inst $name 0
    }
  }
  save_image -area $::evr_frame -resolution 0.11 $::env(EVR_IMAGE_PNG)
} false
