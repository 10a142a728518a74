# Layout picture

source flow/config.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/$stage/$design.png"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage/$design.def

# Leave the grid's wires out of the picture
# Display controls need the GUI, which writes no image offscreen, so the
# wires are taken out of the loaded design instead; the file is not changed.
# The cells show as a density map, as they are too small to draw one by one.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width -display_option {{Heat Maps/Placement Density} true} $image
puts "Picture written to $image"
