# Abstract LEF of the block

source [file join [file dirname [info script]] load_layout.tcl]
require_env {OUT_DIR}
file mkdir $::env(OUT_DIR)
set lef_file [file join $::env(OUT_DIR) hagfish_chr.lef]

# Write the abstract
# Every layer that carries a wire is blocked over the whole block, so the chip routes over
# it on M8 and above and reaches the pins from the edges.
puts "abstract: writing $lef_file"
write_abstract_lef -bloat_occupied_layers $lef_file
require_file $lef_file

# Check the pins and the supply straps
set source [open $lef_file]
set text [read $source]
close $source
set pins [regexp -all {\n\s*PIN\s} $text]
set signal_pins [llength [lsearch -all -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
puts "abstract: $pins pins in the abstract, $signal_pins signal pins in the layout"
foreach net {VDD VSS} {
  if { ![regexp "PIN $net\\s.*?END $net" $text body] || ![regexp {LAYER M7} $body] } {
    puts "FAIL  no $net pin on M7 in the abstract"
    exit 1
  }
  puts "abstract: $net has [regexp -all {RECT} $body] shapes on M7"
}
if { $pins != $signal_pins + 2 } {
  puts "FAIL  the abstract has $pins pins, expected [expr { $signal_pins + 2 }]"
  exit 1
}

# Count the signal pins by edge and layer
set block [ord::get_db_block]
set die [$block getDieArea]
set sides [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] == [$die yMax] } {
        set side north
      } elseif { [$box yMin] == [$die yMin] } {
        set side south
      } elseif { [$box xMin] == [$die xMin] } {
        set side west
      } elseif { [$box xMax] == [$die xMax] } {
        set side east
      } else {
        set side inside
      }
      dict incr sides "$side [[$box getTechLayer] getName]"
    }
  }
}
foreach key [lsort [dict keys $sides]] {
  puts "abstract: [dict get $sides $key] pin shapes on the $key"
}
if { [llength [lsearch -all -glob [dict keys $sides] inside*]] } {
  puts "FAIL  some pins stand inside the block"
  exit 1
}
