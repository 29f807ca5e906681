# Picture of the placed layout

# Read the layout
set platform [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $platform asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [file join $platform asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef [file join $platform $macro.lef]
}
read_def $::env(DEF_FILE)

# Hide the metal
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# Show cell density on a fine grid
# Cells are drawn only where a row is at least a pixel tall, which makes the file too large.
# A density map on a grid of twelve rows shows the same placement at 720 pixels across.
set die [[ord::get_db_block] getDieArea]
set width [expr { ([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
gui::set_heatmap Placement GridX 3.24
gui::set_heatmap Placement GridY 3.24
lappend options -display_option {{Heat Maps/Placement Density} true}

# Save the picture
save_image -resolution [expr { $width / 720.0 }] {*}$options $::env(IMAGE_FILE)
