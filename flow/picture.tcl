# Layout picture

source flow/config.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/$stage/$design.png"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage/$design.def

# Show cells, macros and the upper metals only
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -width 800 $image
puts "Picture written to $image"
