# ----------------------------------------------------------------------------
# layout_picture.tcl : small picture of a layout from its DEF
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

set def_file     [flow_env PICTURE_DEF    $results_dir/3_detail.def]
set image_file   [flow_env PICTURE_FILE   $reports_dir/layout.png]
set image_width  [flow_env PICTURE_WIDTH  400]
set heat_map     [flow_env PICTURE_HEATMAP ""]

load_lefs
read_def $def_file

# Drawing needs the viewer, started without a window
proc draw_picture {} {
  global image_file image_width heat_map def_file

  # Cells and macros over the M7 supply straps, no signal wires
  gui::fit
  gui::set_display_controls "*"                        visible false
  gui::set_display_controls "Layers/M7"                visible true
  gui::set_display_controls "Nets/Power"               visible true
  gui::set_display_controls "Nets/Ground"              visible true
  gui::set_display_controls "Instances/*"              visible true
  gui::set_display_controls "Instances/Physical/*"     visible false
  gui::set_display_controls "Shape Types/*"            visible true
  gui::set_display_controls "Misc/Instances/*"         visible false
  gui::set_display_controls "Misc/Detailed view"       visible true

  # A heat map instead, such as "Estimated Congestion (RUDY)" or "Placement Density"
  if {$heat_map ne ""} {
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Heat Maps/$heat_map"  visible true
  }

  file mkdir [file dirname $image_file]
  save_image -width $image_width $image_file
  puts "picture: $image_file from $def_file"
}

if {[gui::enabled]} {
  draw_picture
} else {
  gui::show draw_picture false
}
