# Picture of the routed layout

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

# Show the upper metal and the macros
# The lower metal and the supply nets would fill every pixel at this scale, so the
# picture keeps M4 to M7, where the crossbar buses and the clock run.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} && [$layer getName] ni {M4 M5 M6 M7} } {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# Save the picture
set die [[ord::get_db_block] getDieArea]
set width [expr { ([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
save_image -resolution [expr { $width / 1080.0 }] {*}$options $::env(IMAGE_FILE)
