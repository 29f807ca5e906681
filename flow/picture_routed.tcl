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

# Frame the die with a small margin
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set area [list -4 -4 [expr { [$die xMax] / $micron + 4 }] [expr { [$die yMax] / $micron + 4 }]]

# Hide the routing, fill cells and pins
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground {Instances/Physical/Fill cell}
                 Misc/Instances/Pins Misc/Instances/Names Blockages/Placement} {
  lappend options -display_option [list $control false]
}

# Draw the cells and macros
# A cell is drawn only where its row is at least a pixel tall, so both layers are drawn at
# 0.18 um a pixel and shrunk to 1000 pixels across at the end.
set resolution 0.18
close [file tempfile cells_image routed_cells.png]
save_image -area $area -resolution $resolution {*}$options $cells_image
puts "picture: cells and macros drawn"

# Highlight the clock tree
# Only nets that feed another clock-tree cell are taken. The 2,000 or so leaf nets to the
# register clock pins would cover the cells.
set tree_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set feeds_tree false
  foreach sink [$net getITerms] {
    if { ![$sink isInputSignal] } {
      continue
    }
    foreach output [[$sink getInst] getITerms] {
      set next [$output getNet]
      if { [$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK" } {
        set feeds_tree true
      }
    }
  }
  if { $feeds_tree } {
    gui::highlight_net [$net getName] 1
    incr tree_nets
  }
}
puts "picture: $tree_nets clock tree nets highlighted"

# Draw the clock tree alone
foreach control {{Instances/StdCells/Buffers/Inverters/Timing opt.} {Instances/StdCells/Buffers/Inverters/Netlist}
                 Instances/StdCells/Sequential Instances/StdCells/Combinational
                 {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
                 {Instances/StdCells/Level shifter} Instances/Physical/Endcap Instances/Physical/Welltap
                 {Instances/Physical/Tie high/low} Instances/Macro Misc/Instances/Blockages} {
  lappend options -display_option [list $control false]
}
close [file tempfile clock_image routed_clock.png]
save_image -area $area -resolution $resolution {*}$options $clock_image
puts "picture: clock tree drawn"

# Merge the two layers
# The viewer draws a highlight at partial opacity, and some gray outlines stay whatever the
# display options say. Keep only the yellow of the clock layer, at full strength, and dim
# the cells so that the tree reads on top of them.
exec magick ( $cells_image -resize 1000x -level 0,120% ) \
  ( $clock_image -resize 1000x -fx {min(1, 3 * (r - b))} +level-colors black,yellow ) \
  -compose Lighten -composite -colors 48 -strip PNG8:$::env(IMAGE_FILE)
file delete $cells_image $clock_image
puts "picture: wrote $::env(IMAGE_FILE)"
